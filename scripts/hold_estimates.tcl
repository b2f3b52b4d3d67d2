# Report the hold slack of every timed endpoint at the slow and fast corners on global-route
# parasitics, as the global-route repair sees it, one report per corner (HOLD_DIR/slow.rpt and
# fast.rpt, report_checks -format end). scripts/compare_hold.py sets them against sign-off's
# endpoint slacks to measure what the estimate misses.
# Environment: FLOW_VARS, BACKEND_THREADS, STAGE_IN (a database with global routes), HOLD_DIR.

source [file join [file dirname [info script]] .. flow corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
if {![grt::have_routes]} {
    error "hold_estimates: $::env(STAGE_IN) holds no global routes"
}
estimate_parasitics -global_routing
file mkdir $::env(HOLD_DIR)
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 2 > $::env(HOLD_DIR)/$corner.rpt
    puts [format "hold_estimates: %s worst hold %.1f ps" $corner [worst_slack -scene $corner -min]]
}
