# Layout picture for the README

# Read the database and hide the supply nets
read_db $::env(LAYOUT_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die, then reduce it outside the tool
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -resolution 0.25 $::env(LAYOUT_PNG)
exit
