# Probe: move the u_pipe.p3_step registers behind a chain of delay cells (CHAIN, masters
# separated by commas) on a repaired database (DB) and report the slack into and out of them at
# one corner (PC: slow or fast) on placement estimates (run "Release 1.1 layout ECO", useful
# skew). Not part of the flow.
source flow/corners.tcl
read_corners [list $::env(PC)]
read_design $::env(DB)
set block [ord::get_db_block]
set flops [lsort [lmap i [$block getInsts] {expr {[string match {u_pipe.p3_step*} [$i getName]] ? $i : [continue]}}]]
set clknet [[[lindex $flops 0] findITerm CLK] getNet]
puts "skew: [llength $flops] flops on [$clknet getName] with [llength [$clknet getITerms]] pins"
lassign [[lindex $flops 0] getLocation] x y
set prev $clknet
set chain [split $::env(CHAIN) ,]
set k 0
foreach m $chain {
    set master [[ord::get_db] findMaster $m]
    set inst [odb::dbInst_create $block $master skew_delay_$k]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block skew_net_$k]
    [$inst findITerm A] connect $prev
    [$inst findITerm Y] connect $out
    set prev $out
    incr k
}
foreach f $flops { [$f findITerm CLK] disconnect; [$f findITerm CLK] connect $prev }
estimate_parasitics -placement
set steps [get_pins -hierarchical {u_pipe.p3_step*/CLK}]
puts "skew: arrival at [get_full_name [lindex $steps 0]] [get_property [lindex $steps 0] arrival_max_rise]"
report_checks -to [get_pins -hierarchical {u_pipe.p3_step*/D}] -path_delay max -format end -group_path_count 2
report_checks -from $steps -path_delay max -format end -group_path_count 2
report_checks -to [get_pins -hierarchical {u_pipe.p3_step*/D}] -path_delay min -format end -group_path_count 2
report_checks -from $steps -path_delay min -format end -group_path_count 2
report_checks -to $steps -path_delay max -fields {slew cap} -digits 1 -format full_clock_expanded
