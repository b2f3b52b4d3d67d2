# Hold repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corner_slack "cts_hold: before repair"

# Repair functional hold with a margin at both corners
# Scan-in endpoints of the bank row registers, clocked 135 ps after their chain neighbours on a
# late SRAM leaf, took thousands of buffers without moving, so the shift paths are held off here
# by scan_en and left to the routed ECO. The HB delay cells are freed for hold alone, because they
# give the most delay per site.
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_case_analysis [get_ports scan_en]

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
