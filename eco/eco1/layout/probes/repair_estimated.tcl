# Probe: the release 1.1 patch and the round's repairs on placement estimates, without the
# incremental global route, at the slow corner (run "Release 1.1 layout ECO", estimated repairs
# outside the round). Run from the project root with the environment of the eco1 round plus
# DIAG_DIR; it writes DIAG_DIR/repaired.odb and is not part of the flow.
# The record's figures came from it with apply_patch.tcl of 2d24406 (later versions repair the
# patch themselves and close the round's incremental route, which this probe does not open).
source flow/corners.tcl
read_corners {slow}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set padding $::env(ECO_PADDING)
remove_fillers
source $::env(ECO_PATCH_TCL)
report_worst_slack -max
repair_design -slew_margin 2 -cap_margin 2
report_worst_slack -max
repair_timing -setup -setup_margin 0 -verbose
report_worst_slack -max
report_tns
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [regsub {\[\d+\].*$|\$_.*$} [get_full_name [get_property $path endpoint]] ""]
}
set counts [dict create]
foreach e $ends { dict incr counts $e }
dict for {k v} $counts { puts "diag-end: $v $k" }
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
write_db $::env(DIAG_DIR)/repaired.odb
