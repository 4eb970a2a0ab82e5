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
set resolution [expr {[lindex $area 2] / 2400.0}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -resolution $resolution $report_dir/$stage.png

exit
