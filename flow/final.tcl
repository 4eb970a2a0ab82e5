# ======================================================================
# final.tcl
# Extraction, final timing and hand-off files
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

set ::clock_tree_built 1
open_corners 8_eco
read_rvt_views
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops
# the router's patches.
write_def $run_dir/9_final.def
write_checkpoint 9_final
write_verilog $run_dir/9_final.v
write_verilog -include_pwr_gnd $run_dir/9_final_pg.v

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/9_final.spef
read_spef -corner slow $run_dir/9_final.spef
read_spef -corner fast $run_dir/9_final.spef

# The port budgets' reference register is chosen at the registers' mean
# arrival when the constraints are read, so they are read again on the
# extracted wires. Chosen without them, it was another register than
# sign-off's, and the stage passed response ports whose hold sign-off
# failed by 3.8 ps.
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/9_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/9_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final_electrical.txt
report_design_area
write_sdc $run_dir/9_final.sdc
