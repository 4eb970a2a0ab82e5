# ======================================================================
# picture.tcl
# Layout picture of a checkpoint
# ======================================================================

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
set report_dir [file normalize $::env(RUN_DIR)/reports]

read_db [file normalize $::env(RUN_DIR)/$stage.odb]

# Without an explicit area the offscreen view has no size and saves nothing
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set resolution [expr {[lindex $area 2] / double($width)}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# Below about 1,200 pixels the cells are too small to be drawn, so a small
# picture shows the placement density instead
if {$width < 1200} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# HEAT_MAP names one of the viewer's maps, such as "Routing Congestion"
if {[info exists ::env(HEAT_MAP)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/$::env(HEAT_MAP)" visible true
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$report_dir/$stage.png"}]
save_image -area $area -resolution $resolution $picture

exit
