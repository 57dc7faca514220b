# Module-coloured picture of a placed or routed database: openroad -no_init scripts/layout_picture.tcl
# with PICTURE_DB and PICTURE_PNG set; needs QT_QPA_PLATFORM=offscreen without a display.
read_db $::env(PICTURE_DB)
set ::picture_png $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::fit
    save_image -width 300 $::picture_png
} false
if {![file exists $::picture_png]} {
    puts "layout picture: no image written"
    exit 1
}
exit
