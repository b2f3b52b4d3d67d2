# Floorplan

source [file join [file dirname [info script]] load.tcl]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Round down to a grid given in database units
proc snap {value grid} {
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc snap_up {value grid} {
    return [snap [expr {$value + $grid - 1}] $grid]
}

# Measure the synthesised netlist
set cell_area 0
set macro_area 0
set scan_growth 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
set scan_growth [expr {$scan_growth / double($dbu * $dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2 (%d), scan swap +%.0f um2" \
    $cell_area $macro_area [llength $macros] $scan_growth]

# Size the core for the target utilisation
# Taps are counted as 1% of the core, and later repair, buffering and clock tree as the expected growth.
set utilisation [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set growth $::env(EXPECTED_GROWTH)
set aspect $::env(CORE_ASPECT_RATIO)
set planned [expr {$macro_area + ($cell_area + $scan_growth) * (1.0 + $growth)}]
set core_area [expr {$planned / ($utilisation - 0.01)}]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Leave a core margin of eight rows, which is also a whole number of sites
set margin [expr {8 * $row_height}]

# Solve (width - 2 margin) (aspect width - 2 margin) = core area for the die width
set m [um $margin]
set a $aspect
set b [expr {-2.0 * $m * (1.0 + $aspect)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {[snap [expr {($die_width - 2.0 * $m) * $dbu}] $site_width]}]
set core_height [expr {[snap [expr {($aspect * $die_width - 2.0 * $m) * $dbu}] $row_height]}]
puts [format "floorplan: derived core %.3f x %.3f um" [um $core_width] [um $core_height]]

# Keep the core fixed at RTL freeze, so later netlists are placed in the same outline
if {[info exists ::env(FROZEN_CORE)]} {
    lassign $::env(FROZEN_CORE) frozen_width frozen_height
    set core_width [snap [expr {round($frozen_width * $dbu)}] $site_width]
    set core_height [snap [expr {round($frozen_height * $dbu)}] $row_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2), aspect %.3f" \
    [um $die_width] [um $die_height] [um $core_width] [um $core_height] \
    [expr {[um $core_width] * [um $core_height]}] [expr {double($die_height) / $die_width}]]

initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

set core_box [$block getCoreArea]
set core_left [$core_box xMin]
set core_right [$core_box xMax]
set core_bottom [$core_box yMin]
set core_top [$core_box yMax]

# Sort the RAMs into flow banks and wheel banks
# Every bank is found by the instance name of its RAM, so that the bank number sets its place.
set flow_state {}
set flow_config {}
set wheel {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {\[(\d+)\][^\[]*$} [regsub {\.u_ram$} $name ""] -> number]} {
        error "floorplan: no bank number in $name"
    }
    if {[string match *wheel* $name] && $master eq "fakeram_256x64"} {
        dict lappend wheel $number $inst
    } elseif {[string match *bank* $name] && $master eq "fakeram_256x64"} {
        dict lappend flow_state $number $inst
    } elseif {[string match *bank* $name] && $master eq "fakeram7_256x32"} {
        dict lappend flow_config $number $inst
    } else {
        error "floorplan: $name ($master) is neither a flow bank nor a wheel bank"
    }
}
foreach {table count} [list $flow_state 8 $flow_config 8 $wheel 4] {
    set expected {}
    for {set number 0} {$number < $count} {incr number} { lappend expected $number }
    if {[lsort -integer [dict keys $table]] ne $expected} {
        error "floorplan: expected banks 0 to [expr {$count - 1}], found [dict keys $table]"
    }
    dict for {number insts} $table {
        if {[llength $insts] != 1} { error "floorplan: bank $number has [llength $insts] RAMs of one kind" }
    }
}

# Macro sizes and spacing
set state_master [[dict get $flow_state 0] getMaster]
set config_master [[dict get $flow_config 0] getMaster]
set state_width [$state_master getWidth]
set config_width [$config_master getWidth]
set ram_height [$state_master getHeight]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set row_gap [expr {round($::env(BANK_ROW_GAP) * $dbu)}]
set xoff_gap [expr {round($::env(XOFF_GAP) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Put macros on the site grid in x and their M4 pins on track in y
set grid_x $site_width
set grid_y [[$tech findLayer M4] getPitch]
set row_pitch [snap [expr {$ram_height + $row_gap}] $grid_y]

proc place_ram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-16s %4s at (%8.3f, %8.3f)" [$inst getName] \
        [[$inst getMaster] getName] $orientation [um $x] [um $y]]
}

# Stack the bank rows down from the top of the core
set top_row [snap [expr {$core_top - $ram_height}] $grid_y]
set west_rows {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend west_rows [expr {$top_row - $bank * $row_pitch}]
}
set east_rows [list $top_row [expr {$top_row - $row_pitch}]]
set lower [snap [expr {$top_row - $row_pitch - $ram_height - $xoff_gap}] $grid_y]
lappend east_rows $lower [expr {$lower - $row_pitch}]
set column_bottom [expr {min([lindex $west_rows end], [lindex $east_rows end])}]
if {$column_bottom < $core_bottom} {
    error [format "floorplan: the bank columns need %.1f um more height" [um [expr {$core_bottom - $column_bottom}]]]
}

# West column, banks 0 to 3 from north to south
# The state RAM sits at the edge, mirrored so that its pins face the configuration RAM across the channel.
set west_state_x [snap_up $core_left $grid_x]
set west_config_x [snap [expr {$west_state_x + $state_width + $channel}] $grid_x]
foreach bank {0 1 2 3} y $west_rows {
    place_ram [dict get $flow_state $bank] $west_state_x $y MY
    place_ram [dict get $flow_config $bank] $west_config_x $y R0
}
set west_inner [expr {$west_config_x + $config_width}]

# East column, banks 4 to 7, with the flow-control gap between banks 5 and 6
set east_state_x [snap [expr {$core_right - $state_width}] $grid_x]
set east_config_x [snap [expr {$east_state_x - $channel - $config_width}] $grid_x]
foreach bank {4 5 6 7} y $east_rows {
    place_ram [dict get $flow_state $bank] $east_state_x $y R0
    place_ram [dict get $flow_config $bank] $east_config_x $y MY
}

# Wheel row at the south of the centre, banks 0 to 3 from west to east in two facing pairs
set wheel_y [snap_up [expr {$core_bottom + round($::env(WHEEL_SOUTH_ROOM) * $dbu)}] $grid_y]
set south_room [expr {$wheel_y - $core_bottom}]
set centre_left [expr {$west_inner + $halo}]
set centre_right [expr {$east_config_x - $halo}]
set pair_width [expr {2 * $state_width + $channel}]
set spare [expr {($centre_right - $centre_left) - 2 * $pair_width}]
if {$spare < 0} { error "floorplan: the wheel row does not fit between the bank columns" }
set pair_x [list [expr {$centre_left + $spare / 3}] [expr {$centre_left + $pair_width + 2 * $spare / 3}]]
foreach pair {0 1} left $pair_x {
    set left [snap $left $grid_x]
    set right [snap [expr {$left + $state_width + $channel}] $grid_x]
    place_ram [dict get $wheel [expr {2 * $pair}]] $left $wheel_y MY
    place_ram [dict get $wheel [expr {2 * $pair + 1}]] $right $wheel_y R0
}
puts [format "floorplan: %.1f um below the wheel row, %.1f um between the bank columns" \
    [um $south_room] [um [expr {$east_config_x - $west_inner}]]]

# Keep rows clear of the macros and their halos
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo] -row_min_width 2

# Report the planned utilisation
set core_um2 [expr {[um $core_width] * [um $core_height]}]
puts [format "floorplan: planned utilisation %.1f%% (cells and macros now %.1f%%)" \
    [expr {100.0 * ($planned + 0.01 * $core_um2) / $core_um2}] [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

write_db $::env(STAGE_OUT)
