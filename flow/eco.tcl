# ======================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

set ::clock_tree_built 1
open_corners 8_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Each corner reads the SPEF itself, or the fast corner keeps estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/8_eco_routed.spef
read_spef -corner slow $run_dir/8_eco_routed.spef
read_spef -corner fast $run_dir/8_eco_routed.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that kept their master and place are locked, so that only new
# and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "cells changed: $changed, nets routed again: [dict size $touched]"

global_route -end_incremental

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

set_thread_count $route_threads
detailed_route \
    -output_drc $report_dir/8_eco_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
    set report [open $report_dir/8_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "detailed route violations after repair: $markers"

check_antennas -report_file $report_dir/8_eco_antenna.rpt

write_def $run_dir/8_eco.def
write_checkpoint 8_eco
