# Hold repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corner_slack "cts_hold: before repair"

# Repair hold with a margin at both corners, with a bounded number of passes
# A scan-in endpoint behind a late SRAM leaf (-16.7 ps, 135 ps of skew) took 2,000 buffers
# without moving, so the repair stops after a fixed effort and the rest goes to the routed ECO.
# The HB delay cells are freed for hold alone, because they give the most delay per site.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations 2000 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Legalise and check the placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and slack
report_clock_tree "cts_hold"
report_corner_slack "cts_hold: after repair"
report_slvt_share "cts_hold"
report_design_area

write_db $::env(STAGE_OUT)
