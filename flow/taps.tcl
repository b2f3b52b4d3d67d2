# Taps and port buffers

source [file join [file dirname [info script]] load.tcl]

# Insert taps and end caps
# Every row segment beside a macro gets end caps of the tap cell, so short rows keep a tap within reach.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Buffer every port
buffer_ports -inputs -outputs

# Connect the new cells to the supplies
# The port buffers are not legal yet, so the grid is checked without its cells until placement.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT)
