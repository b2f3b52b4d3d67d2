# Back-end session set-up

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(BACKEND_THREADS)

# Read the cell views of each corner, SRAMs in both
proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set cells [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
        foreach library [concat $::env($cells) $::env(ADDITIONAL_LIBS)] {
            read_liberty -corner $corner $library
        }
    }
}

# Read the database and the functional constraints of a built tree
proc read_design {database} {
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(SET_RC_TCL)
}

# Print worst and total slack at each corner
proc report_corner_slack {stage} {
    foreach corner [sta::scenes] {
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
            [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
    }
}

# Print skew and insertion delay at each corner
proc report_clock_tree {stage} {
    foreach corner [sta::scenes] {
        puts "$stage: clock skew and latency at the $corner corner"
        report_clock_skew -setup -scenes $corner
        report_clock_skew -hold -scenes $corner
        report_clock_latency -scenes $corner
    }
}

# Print the share of SLVT cells among logic cells
proc report_slvt_share {stage} {
    set logic 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "%s: %d logic cells, %d SLVT (%.1f%%)" $stage $logic $slvt [expr {100.0 * $slvt / max($logic, 1)}]]
}

# List the masters that carry no logic: fill, decap and taps
proc physical_masters {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}
