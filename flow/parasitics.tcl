# Read a routed database with its own parasitics, as sign-off reads it
#
# Sign-off reads the parasitics, then the constraints, whose port delays count from the mean clock
# arrival at the registers, then the parasitics again, since the timer keeps a net's reduced model
# from before a later set_load. With the parasitics read only after the constraints, the hold slack
# of the scan inputs read 17.5 ps at SS on the release 1.0.2 database where sign-off read 6.3 ps;
# read in this order, 6.8 ps, and setup at SS +0.2 ps as sign-off's.
proc read_design_parasitics {database spef corners} {
    read_db $database
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(SET_RC_TCL)
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
