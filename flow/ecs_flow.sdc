# Implementation constraints

# Read the functional constraints and the boundary drivers from the flow folder, because ORFS reads a copy of this file
source [file join $::env(ECS_FLOW_DIR) ecs_func.sdc]
source [file join $::env(ECS_FLOW_DIR) ecs_drivers.sdc]

# Free the test enables
# Placement, the clock tree and repair then also see the scan_en tree and the shift paths from QN to SI,
# which the functional mode holds off and the shift mode times at 10 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test enables
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# The enables settle within a 10 ns shift cycle and never switch at speed, so bound their trees by eight
# core cycles in place of the crossing bound into the APB domain
set_max_delay 9408 -from [get_ports {scan_en test_mode}]
