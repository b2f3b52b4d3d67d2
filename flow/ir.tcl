# Static IR drop estimate

# Time the power at the typical corner, where sign-off judges the drop
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
estimate_parasitics -placement

# Macro powers from the specification
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3
    } elseif {$master eq "fakeram7_256x32"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
    }
}

# Toggle inputs and registers at a fifth of the clock
set_power_activity -input -activity 0.2
report_power

# Solve each rail from its M7 feed points
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc [file join $::env(ECS_BUILD) $net.vsrc] \
        -voltage_file [file join $::env(ECS_BUILD) reports ir_$net.csv]
    set text [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: (\S+) V} $text -> drop] || ![regexp {Total power\s*: (\S+) W} $text -> power]} {
        error "ir: no drop reported for $net"
    }
    puts [format "ir: %s worst drop %.1f mV, %.2f%% of 0.7 V, at %.0f mW" $net [expr {$drop * 1e3}] \
        [expr {$drop / 0.007}] [expr {$power * 1e3}]]
}
