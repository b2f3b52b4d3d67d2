# Global placement

source [file join [file dirname [info script]] load.tcl]

# Give every tied pin a tie cell of its own
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout [join $tie /]
}

# Place timing-driven around the fixed macros
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $::env(STAGE_OUT)
