# ======================================================================
# eco_apply.tcl
# Threshold-voltage swaps made on the routed database
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

# The database alone, without the timer, whose callback needs every
# flavour's Liberty view to compare the arcs of a swap
read_db $run_dir/8_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# The flavours share footprint and pins, so no wire changes
set swaps [open $run_dir/8_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line reason name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 141 "eco_apply: cannot swap $name to $master_name"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 142 "eco_apply: $name does not take $master_name"
    }
    incr count
}
close $swaps
puts "cells swapped: $count"

check_placement -verbose
write_def $run_dir/8_eco.def
write_checkpoint 8_eco
