# ============================================================================
# final_image.tcl    picture of the routed block
# ============================================================================
# Usage (offscreen GUI): make image. Reads the final database, or the one
# that IMAGE_DB names in the build folder, and writes the picture of cells,
# macros and routed wires on M2 to M7 to $reports/final.png.
source flow/settings.tcl
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "6_final.odb"}]
read_db $build/$image_db

proc final_images {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.25 $::reports/final.png
}
gui::show "final_images" false
