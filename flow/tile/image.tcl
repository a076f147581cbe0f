# =============================================================================
# image.tcl : placed tile picture
# =============================================================================

read_db $::env(TILE_IMAGE_DB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::fit

# The offscreen view has no size of its own, so the area and width are given.
save_image -area $area -width 700 $::env(TILE_IMAGE_PNG)
exit
