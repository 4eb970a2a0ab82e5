# ======================================================================
# global_place.tcl
# Port buffers, global placement, spares and scan chains
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 3_pdn

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set placement_options {}
if {$timing_driven} {
    lappend placement_options -timing_driven
}
if {$routability_driven} {
    lappend placement_options -routability_driven
}
global_placement -density $place_density {*}$placement_options

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Spares and scan chains
# ----------------------------------------------------------------------

source $flow_dir/spares.tcl

if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
} else {
    utl::warn FLW 50 "flow/scan_stitch.tcl is missing, so no chain is stitched"
}

global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supply_pins
check_endpoints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_def $run_dir/4_gpl.def
write_checkpoint 4_gpl
