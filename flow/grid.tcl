# Power grid

source [file join [file dirname [info script]] load.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The straps carry about 120 mW from bumps 40 um apart with VDD and VSS alternating, so the feed
# points of one rail stand 57 um apart. They leave about half of the M6 tracks and two thirds of
# the M7 tracks for the RAM buses. Straps of 0.216 um on M5 and 1.088 um on M6 and M7 lowered the
# drop estimate but kept global routing from converging. The 8 um M7 pitch puts straps of both
# rails under every bump.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.224 -pitch 2.688 -offset 1.212
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.992 -pitch 3.072 -offset 1.056
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.424 -pitch 8.0 -offset 2.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.424 -pitch 8.0 -offset 2.848
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because the default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# M5 straps cross the SRAMs' M4 supply bars every 1.728 um per rail, on the M5 tracks.
define_pdn_grid -name ram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.744 -pitch 1.728 -offset 0.8 -snap_to_grid
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source [file join [file dirname [info script]] feed_points.tcl]

write_db $::env(STAGE_OUT)
