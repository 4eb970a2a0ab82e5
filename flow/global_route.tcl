# ======================================================================
# global_route.tcl
# Global routing and repair on routed estimates
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

set ::clock_tree_built 1
open_corners 6_cts
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Total overflow, from the last line of the router's usage table
proc routed_overflow {command} {
    utl::teeStringBegin
    uplevel 1 $command
    set log [utl::teeStringEnd]
    set totals [regexp -all -inline -line {^Total\s.*$} $log]
    if {![llength $totals] || ![regexp {(\d+)\s*$} [lindex $totals end] -> overflow]} {
        utl::error FLW 31 "no usage table in the global router's output"
    }
    return $overflow
}

dict for {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set overflow [routed_overflow {
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/7_grt_congestion.rpt \
        -allow_congestion \
        -verbose
}]
puts "global route overflow: $overflow"

estimate_parasitics -global_routing

# The port budgets' reference register is chosen at the registers' mean
# arrival when the constraints are read, so they are read again on the
# routed estimates. Chosen without wires, it was another register than
# sign-off's, and the response ports' hold went unrepaired (run 10).
read_constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

# The incremental router stopped a repair here with GRT-0229, an edge
# usage of 65535 that is an underflow of its own count. The repair runs
# without it, on the routed parasitics of the nets it leaves alone and
# placement estimates of those it changes, and the repaired netlist is
# routed again in full for its overflow, guides and parasitics.
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
repair_hold $hold_margin
detailed_placement -max_displacement $max_displacement

set overflow [routed_overflow {
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/7_grt_congestion_final.rpt \
        -allow_congestion \
        -verbose
}]

check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supply_pins
check_endpoints

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
puts "global route overflow after repair: $overflow"

write_guides $run_dir/7_grt.guide
write_def $run_dir/7_grt.def
if {$overflow > 0} {
    write_db $run_dir/7_grt_overflow.odb
    utl::error FLW 30 "global route ends with $overflow overflow, so detailed routing would not converge"
}
write_checkpoint 7_grt
