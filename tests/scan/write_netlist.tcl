# Netlist for the scan shift bench

read_db $::env(SCAN_DB)

# Leave out the cells that have no logic function
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
puts "scan: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
