# ======================================================================
# detail_route.tcl
# Fill cells and detailed routing
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

set ::clock_tree_built 1
open_corners 7_grt
read_guides $run_dir/7_grt.guide

# ----------------------------------------------------------------------
# Fill and decap
# ----------------------------------------------------------------------

# Decap goes in ahead of routing, since one added later can break
# spacing to the wires beside it.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The layers come from set_routing_layers, M2 to M7
set_thread_count $route_threads
detailed_route \
    -output_drc $report_dir/8_route_drc.rpt \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/8_route_drc.rpt]} {
    set report [open $report_dir/8_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "detailed route violations: $markers"

check_antennas -report_file $report_dir/8_route_antenna.rpt

write_def $run_dir/8_route.def
write_checkpoint 8_route
