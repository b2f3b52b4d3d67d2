# Implementation constraints

# Read the functional constraints from the flow folder, because ORFS reads a copy of this file
source [file join $::env(ECS_FLOW_DIR) ecs_func.sdc]

# Free the test enables
# Placement, the clock tree and repair then also see the scan_en tree and the shift paths from QN to SI,
# which the functional mode holds off and the shift mode times at 10 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The enables settle within a 10 ns shift cycle and never switch at speed, so their trees get eight core cycles
set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
