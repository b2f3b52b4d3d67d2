# Hold repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corner_slack "cts_hold: before repair"

# Delay each scan-in pin below the hold margin, up to three cells deep
# Shift paths run from QN straight to the next flop's SI, and chain neighbours often sit on different
# clock leaves, so at FF over a thousand of them miss hold by up to the skew. One HB delay cell on each pin
# mends them in bulk, where repair_timing alone took over six minutes for 1,600 buffers and stalled
# on a bank row register. The HB cells are freed for hold alone, because they give the most delay
# per site.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set delay_cell HB4xp67_ASAP7_75t_R
set added 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set late {}
    foreach pin $scan_inputs {
        if {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
            lappend late $pin
        }
    }
    puts "cts_hold: round $round, [llength $late] scan-in pins below the hold margin of $::env(HOLD_MARGIN) ps"
    foreach pin $late {
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $pin \
            -buffer_name scan_hold_$added -net_name scan_hold_net_$added
        incr added
    }
}
puts "cts_hold: $added delay cells on scan-in pins"

# Repair hold with a margin at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Legalise and check the placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and slack
report_clock_tree "cts_hold"
report_corner_slack "cts_hold: after repair"
report_slvt_share "cts_hold"
report_design_area

write_db $::env(STAGE_OUT)
