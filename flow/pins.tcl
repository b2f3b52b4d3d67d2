# Pin placement

source [file join [file dirname [info script]] load.tcl]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "pins: no port matches $args" }
    return [lsort -dictionary $names]
}

# Find the bank columns from the placed macros
set west_inner 0
set east_inner $die_width
set east_column {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $die_width / 3} {
        set west_inner [expr {max($west_inner, [$box xMax])}]
    } elseif {[$box xMin] > 2 * $die_width / 3} {
        set east_inner [expr {min($east_inner, [$box xMin])}]
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend east_column [list [$box yMin] [$box yMax]] }
    }
}

# Find the widened gap in the east column
set east_column [lsort -integer -index 0 $east_column]
set gap_low 0
set gap_high 0
foreach lower [lrange $east_column 0 end-1] upper [lrange $east_column 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > $gap_high - $gap_low} {
        set gap_low [lindex $lower 1]
        set gap_high [lindex $upper 0]
    }
}
puts [format "pins: centre %.2f to %.2f um, flow-control gap %.2f to %.2f um" \
    [um $west_inner] [um $east_inner] [um $gap_low] [um $gap_high]]

# Keep pins 2 um clear of the macro edges
set clear [expr {2 * $dbu}]
set left [um [expr {$west_inner + $clear}]]
set right [um [expr {$east_inner - $clear}]]
set middle [expr {($left + $right) / 2}]
set third [expr {($right - $left) / 3}]

# Fabric interface on the north edge, status toward the west and credits toward the east
set_io_pin_constraint -region top:$left-$middle -pin_names [ports fs_*] -group -order
set_io_pin_constraint -region top:$middle-$right -pin_names [ports cr_*] -group -order

# Port flow control through the east gap
set_io_pin_constraint -region right:[um [expr {$gap_low + $clear}]]-[um [expr {$gap_high - $clear}]] \
    -pin_names [ports fc_xoff*] -group -order

# APB, clocks, resets and test on the south edge
# The core clock enters in the middle, under the centre of the die, and the APB clock beside the APB pins.
set apb_end [expr {$left + 1.4 * $third}]
set test_start [expr {$right - 0.8 * $third}]
set_io_pin_constraint -region bottom:$left-$apb_end -pin_names [ports apb_* pclk presetn] -group
set_io_pin_constraint -region bottom:$apb_end-$test_start -pin_names [ports clk rst_n] -group
set_io_pin_constraint -region bottom:$test_start-$right -pin_names [ports scan_* test_mode] -group

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# Report the edge of every port group
foreach group {fs_* cr_* fc_xoff* apb_* clk pclk rst_n presetn scan_* test_mode} {
    set edges {}
    foreach name [ports $group] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [$die yMax] - 1000} {
            lappend edges north
        } elseif {$y <= [$die yMin] + 1000} {
            lappend edges south
        } elseif {$x >= [$die xMax] - 1000} {
            lappend edges east
        } else {
            lappend edges west
        }
    }
    puts [format "pins: %-10s %3d on %s" $group [llength $edges] [lsort -unique $edges]]
}

write_db $::env(STAGE_OUT)
