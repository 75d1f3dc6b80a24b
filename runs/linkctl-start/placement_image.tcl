# Placement picture of a routed block

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit placement_image.tcl, with ODB and PNG set in the
# environment. The picture shows cells and macros, without wires, fill or filler cells.
read_db $::env(ODB)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    save_image -resolution [expr {$width / 490.0}] $::env(PNG)
} false
