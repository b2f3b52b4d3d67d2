# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well before the registers,
# so they are taken out here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {$port ne "" && [get_property $port is_register_clock]} {
            lappend sram_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: detached [expr {[llength $sram_clocks] / 2}] SRAM clock pins"

# Build the trees of clk and pclk
# SLVT buffers cut the insertion delay from 416 to 361 ps and the derated share of it, which halved
# the setup TNS before repair on the placed design (about 650 buffers against the 35% SLVT limit).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL

# Find the nets of a built tree that clock registers directly, dummy loads aside
proc clock_register_nets {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set output [$inst getFirstOutput]
        if {$cell ne "" && [$cell is_buffer] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[clock_register_nets [$output getNet]]
        } else {
            set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
            if {$port ne "" && [get_property $port is_register_clock]} {
                set registers 1
            }
        }
    }
    if {$registers} {
        lappend found $net
    }
    return $found
}

# Give each SRAM clock pin a buffer of its own, fed from the net above the nearest leaf buffer
# The buffer stands in for a leaf buffer, so the macro is clocked with the registers around it,
# and the long wire to a far leaf carries only the buffer's input.
foreach {iterm name} $sram_clocks {
    set root [$block findNet $name]
    set pin_location [$iterm getAvgXY]
    set best ""
    set best_distance inf
    foreach leaf [clock_register_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_location [$driver getAvgXY]
        set distance [expr {abs([lindex $pin_location 1] - [lindex $driver_location 1]) \
            + abs([lindex $pin_location 2] - [lindex $driver_location 2])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register clock net found for [[$iterm getInst] getName] on $name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set feed [$input getNet]
        }
    }
    $iterm connect $feed
    set sram [[$iterm getInst] getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$feed getName] -load_pins [get_pins [$iterm getName]] \
        -location [list [expr {[lindex $pin_location 1] / double($micron)}] [expr {[lindex $pin_location 2] / double($micron)}]] \
        -buffer_name clkbuf_sram
    puts [format "cts: %s clock buffered from %s, leaf %s %.1f um away" $sram [$feed getName] [$leaf_buffer getName] \
        [expr {$best_distance / double($micron)}]]
}

# Show where each clock enters and where its first buffer stands
set core [$block getCoreArea]
puts [format "cts: core centre at (%.1f, %.1f) um" \
    [expr {[$core xCenter] / double($micron)}] [expr {[$core yCenter] / double($micron)}]]
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set entry [$bterm getFirstPinLocation]
    foreach iterm [[$bterm getNet] getITerms] {
        set location [$iterm getAvgXY]
        puts [format "cts: %s enters at (%.1f, %.1f) um and drives %s at (%.1f, %.1f) um" \
            [get_name $clock] [expr {[lindex $entry 1] / double($micron)}] [expr {[lindex $entry 2] / double($micron)}] \
            [[$iterm getInst] getName] \
            [expr {[lindex $location 1] / double($micron)}] [expr {[lindex $location 2] / double($micron)}]]
    }
}

# Legalise the tree buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_tree "cts"
report_corner_slack "cts: before repair"

# Repair setup; hold follows in its own stage
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS) -verbose

# Legalise the setup repair
detailed_placement
check_placement -verbose
report_corner_slack "cts: after setup repair"

write_db $::env(STAGE_OUT)
