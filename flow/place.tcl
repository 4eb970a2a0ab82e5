# ======================================================================
# place.tcl
# Repair and detailed placement of oilbird_rsv
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 4_gpl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

repair_design

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supply_pins
check_endpoints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_def $run_dir/5_place.def
write_checkpoint 5_place
