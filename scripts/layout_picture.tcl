# Run as: xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl, with PICTURE_DB and PICTURE_PNG set.
read_db $::env(PICTURE_DB)

# The view needs the window, so it runs once the window is up.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 500.0}] [file normalize $::env(PICTURE_PNG)]
} false
