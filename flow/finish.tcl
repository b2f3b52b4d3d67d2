# Fill and final database

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set final [file rootname $::env(STAGE_OUT)]

# Fill the rows with plain fillers, which the placer matches to each neighbour's threshold voltage
# Decaps are left out because they are added after routing, where their metal could crowd the wires.
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
check_placement -verbose

# Check that every site of every row is taken
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    }
}
set micron [$block getDbUnitsPerMicron]
puts [format "finish: rows %.2f um2, cells with fill %.2f um2" \
    [expr {$row_area / $micron / $micron}] [expr {$cell_area / $micron / $micron}]]
if {abs($row_area - $cell_area) > 0.5} {
    error "finish: the rows are not filled exactly"
}

# Connect supplies and check the grid
global_connect
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
        puts "finish: supply [$net getName] passes check_power_grid"
    }
}

write_db $::env(STAGE_OUT)

# Write the DEF without routing obstructions, and the netlist without physical cells
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $final.def
write_verilog -remove_cells [physical_masters] $final.v
puts "finish: wrote $::env(STAGE_OUT), $final.def and $final.v"
