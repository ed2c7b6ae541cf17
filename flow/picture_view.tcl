# cells, macros and pins, without the supply grid and fill that would cover them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dy]) / [[ord::get_db_block] getDefUnits]}]
save_image -resolution [expr {$microns / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_PNG)
