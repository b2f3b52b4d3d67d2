# Hand-off views

source [file join [file dirname [info script]] corners.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views
set view $::env(VIEW)
set commit $::env(DESIGN_COMMIT)
if {$commit eq ""} { error "views: no design commit given" }

# Put the generator and the design commit in the first lines of a view
proc label_view {path title open {close ""}} {
    set lines [list $title \
        "Written by flow/views.tcl in OpenROAD [ord::openroad_version]" \
        "Design commit $::commit"]
    set labelled [open $path.labelled w]
    foreach line $lines { puts $labelled [string trimright "$open $line $close"] }
    set body [open $path r]
    fconfigure $body -translation binary
    fconfigure $labelled -translation binary
    fcopy $body $labelled
    close $body
    close $labelled
    file rename -force $path.labelled $path
}

if {$view eq "abstract"} {
    read_corners {slow}
    read_db $::env(STAGE_IN)
    set block [ord::get_db_block]
    set top [$block getName]

    # Write the abstract with every occupied layer blocked
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    label_view $views/$top.lef "LEF abstract of $top" "#"

    # Write the netlist without physical cells
    write_verilog -remove_cells [physical_masters] $views/$top.v
    label_view $views/$top.v "Netlist of $top" "//"

    # Write the boundary constraints with ideal clocks, because the model carries the latency inside the block
    set ::clock_tree_built 0
    read_sdc $::env(VIEWS_SDC)
    write_sdc -no_timestamp $views/$top.sdc
    label_view $views/$top.sdc "Functional-mode constraints of $top" "#"
    puts "views: wrote $top.lef, $top.v and $top.sdc for design commit $commit"
} elseif {$view eq "shift"} {
    read_corners {slow}
    read_db $::env(STAGE_IN)
    set top [[ord::get_db_block] getName]

    # Write the shift-mode boundary constraints
    set ::clock_tree_built 0
    read_sdc $::env(VIEWS_SDC)
    write_sdc -no_timestamp $views/${top}_shift.sdc
    label_view $views/${top}_shift.sdc "Shift-mode constraints of $top" "#"
    puts "views: wrote ${top}_shift.sdc for design commit $commit"
} else {
    # Load one corner only, or the model would mix the corners' clock-to-output times
    set corner [dict get {SS slow FF fast} $view]
    read_corners [list $corner]
    read_db $::env(STAGE_IN)
    set top [[ord::get_db_block] getName]

    # Read the extraction of the final database, which serves both corners' models
    read_spef $views/$top.spef

    # Read the constraints without the boundary drivers
    # A driving cell would be counted into every arc of the model, and again by the parent's own driver.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    if {[llength [sta::scenes]] != 1} { error "views: $view model with [llength [sta::scenes]] corners loaded" }
    report_corner_slack "views: $view"
    foreach clock {clk pclk} {
        puts [format "views: %s %s mean arrival at the registers %.1f ps" $view $clock [mean_clock_arrival $clock]]
    }

    # Write the timing model
    write_timing_model -library_name ${top}_$view $views/${top}_$view.lib
    label_view $views/${top}_$view.lib "Timing model of $top at $view" "/*" "*/"
    puts "views: wrote ${top}_$view.lib for design commit $commit"
}
