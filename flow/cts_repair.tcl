# ======================================================================
# cts_repair.tcl
# Scan order and timing repair on the built tree
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

open_corners 6_cts_taps
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan chains by clock arrival
# ----------------------------------------------------------------------

# The chains are stitched again in a session of their own. After the
# taps' netlist edits in the tree's session, repair_design stopped on a
# stale pin (ORD-2018) once the chains had been changed.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_cts
repair_hold $hold_margin

detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supply_pins
check_endpoints

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_def $run_dir/6_cts.def
write_checkpoint 6_cts
