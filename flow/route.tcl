# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(ECS_BUILD)/reports
file mkdir $reports

# Keep M1 to the cell pins and every net at or below M7
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(ROUTE_STEP) eq "global"} {
    # Reserve part of each layer's tracks for the detailed router
    foreach {layer adjustment} {M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20} {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Route globally
    # Congestion is let through here, so that the map is written and read before anything stops.
    file delete $reports/congestion.rpt
    pin_access
    global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
    set overflow 0
    if {[file exists $reports/congestion.rpt]} {
        set channel [open $reports/congestion.rpt]
        set overflow [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "route: $overflow congested global-route cells"
    report_wire_length -global_route -summary

    # Repair on global-route parasitics
    estimate_parasitics -global_routing
    report_corner_slack "route: global, before repair"
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # Repair timing unless the pass only measures the routed design
    # On the first global route a setup pass over 3,383 endpoints had not ended after 16 minutes.
    if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(ROUTE_REPAIR_PASSES)
        unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
        set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -allow_congestion
    }
    check_placement -verbose

    # Protect gates on long nets
    check_antennas -report_file $reports/antenna_global.rpt
    if {[ant::antenna_violation_count] > 0} {
        repair_antennas -iterations 5 -ratio_margin 20
        check_placement -verbose
    }

    # Report the result and stop on congestion or far-off timing
    estimate_parasitics -global_routing
    report_corner_slack "route: global, after repair"
    report_slvt_share "route"
    report_clock_tree "route"
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $reports/route_setup.rpt
    report_checks -path_delay max -scenes slow -group_path_count 100 -format end -digits 1 >> $reports/route_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $reports/route_hold.rpt
    report_checks -path_delay min -scenes fast -group_path_count 100 -format end -digits 1 >> $reports/route_hold.rpt
    puts "route: worst paths in $reports/route_setup.rpt and route_hold.rpt"
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$overflow > 0 || $setup < -$::env(ROUTE_SLACK_LIMIT) || $hold < -$::env(ROUTE_SLACK_LIMIT)} {
        write_db [file rootname $::env(STAGE_OUT)]_failed.odb
        error [format "route: stopped before detailed routing, %d congested cells, setup %.1f ps, hold %.1f ps" \
            $overflow $setup $hold]
    }
    write_db $::env(STAGE_OUT)
} else {
    if {![grt::have_routes]} {
        error "route: the database holds no global routes"
    }

    # Route in detail
    detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file $reports/antenna.rpt
    if {[ant::antenna_violation_count] > 0} {
        repair_antennas -iterations 5 -ratio_margin 20
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1
        check_antennas -report_file $reports/antenna.rpt
    }

    # Report what is left
    set violations [drt::detailed_route_num_drvs]
    puts "route: $violations detailed-route violations, [ant::antenna_violation_count] antenna violations"
    report_wire_length -detailed_route -summary
    report_design_area
    write_db $::env(STAGE_OUT)
}
