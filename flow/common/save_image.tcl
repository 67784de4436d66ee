read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

# cells, macros and pins without the supply grid, about 800 pixels across
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
