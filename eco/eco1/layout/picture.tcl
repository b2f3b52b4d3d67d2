# Layout picture of release 1.1

# Read the database and hide the supply nets
read_db $::env(LAYOUT_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# Mark the cells of the ECO round, listed one name a line
set block [ord::get_db_block]
set channel [open $::env(LAYOUT_MARK)]
set marked 0
foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        gui::highlight_inst [$inst getName] 0
        incr marked
    }
}
close $channel
puts "picture: $marked cells marked"

# Save the whole die, then reduce it outside the tool
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -resolution 0.25 $::env(LAYOUT_PNG)
exit
