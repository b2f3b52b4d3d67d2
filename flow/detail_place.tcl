# Detailed placement

source [file join [file dirname [info script]] load.tcl]

# Repair slew, capacitance and fanout, which also buffers the scan enable and the resets
estimate_parasitics -placement
repair_design

# Repair setup where placement left it short
estimate_parasitics -placement
puts [format "detail_place: before timing repair, setup WNS %.1f ps, TNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin 0 -max_passes 5
}

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of every cell
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Estimate timing at the slow corner with the derates and uncertainty of the SDC
estimate_parasitics -placement
set report [file join $::env(ECS_BUILD) reports place_timing.rpt]
file mkdir [file dirname $report]
utl::redirectFileBegin $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [format "detail_place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS, placement parasitics, ideal clocks)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "detail_place: paths in $report"

# Report the worst slack by unit, from the first level of each endpoint's name
set units [dict create]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        set unit port
    } elseif {[string first . $name] > 0} {
        set unit [regsub -all {\[\d+\]} [lindex [split $name .] 0] {[*]}]
    } else {
        set unit top
    }
    if {![dict exists $units $unit]} { dict set units $unit [list $slack 0 0.0 $name] }
    lassign [dict get $units $unit] worst count total where
    if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
        set worst $slack
        set where $name
    }
    dict set units $unit [list $worst $count $total $where]
}
puts "detail_place: unit                  WNS (ps)  failing   TNS (ps)  worst endpoint"
foreach {unit values} [lsort -stride 2 -real -index {1 0} $units] {
    lassign $values worst count total where
    puts [format "detail_place: %-20s %9.1f %8d %10.1f  %s" $unit $worst $count $total $where]
}

# Report the worst paths
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
    puts [format "detail_place: path %8.1f ps  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Report the area and utilisation
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
puts [format "detail_place: %d instances, utilisation %.1f%% of the %.0f um2 core" [llength [$block getInsts]] \
    [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]

write_db $::env(STAGE_OUT)
