# ======================================================================
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

open_corners 5_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder puts macros on a subtree of their own, clocked far
# ahead of the registers. Each SRAM is tapped from the register tree
# after it is built instead.
set sram_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_taps [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_taps]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------
# Remote clock sinks
# ----------------------------------------------------------------------

# The tree builder can leave a few sinks far from their leaf buffer (the
# ref_clk reset synchronizer, 130 um from it, at 137 ps of clock slew).
# Sinks beyond the reach get a buffer of their own beside them.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reach [ord::microns_to_dbu $clock_sink_reach]
set remote_master [[ord::get_db] findMaster $clock_sink_buffer]
foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} continue
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [inst_center $driver] driver_x driver_y
    set remote {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
        lassign [inst_center [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend remote $iterm
        }
    }
    if {![llength $remote]} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $remote {
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name   [$net getName]_remote
    set buffer [odb::dbInst_create $block $remote_master clkbuf_remote_[$driver getName]]
    $buffer setLocation [expr {$sum_x / [llength $remote]}] [expr {$sum_y / [llength $remote]}]
    $buffer setPlacementStatus PLACED
    set remote_net [odb::dbNet_create $block $name]
    $remote_net setSigType CLOCK
    foreach iterm $remote {
        $iterm disconnect
        $iterm connect $remote_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $remote_net
    puts "remote clock sinks: [llength $remote] on [$net getName] now on [$buffer getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $run_dir/6_cts_tree.odb

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Clock latency at a pin, in ps, at the slow corner
proc slow_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock slow]} {
        return ""
    }
    return [expr {[dict get $found $clock slow] * 1e12}]
}

# Root port of a tree net, or "" when a clock gate lies on the way
proc ungated_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
}

report_worst_slack -max -digits 1
set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    if {[ungated_root $net] ne "gpu_clk"} continue
    set arrival [slow_latency [get_pins [$inst getName]/[[$driver getMTerm] getName]] gpu_clk]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend tree_nets [list $net $arrival $x $y]
}
puts "ungated gpu_clk tree nets: [llength $tree_nets]"

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] gpu_clk]
set sum 0.0
dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
}
set register_mean [expr {$sum / [dict size $latencies] * 1e12}]
set target [expr {$register_mean - $sram_clock_lead}]
puts [format "gpu_clk register mean latency %.1f ps, SRAM target %.1f ps" $register_mean $target]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# tree net whose latency and distance come nearest the target. A shared
# tap net to several macros was 160 ps slow.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_offset $sram_buffer_delay
set index 0
foreach tap $sram_taps {
    lassign $tap inst old_net
    set sram_pin [$inst findITerm $sram_clock_pin]
    lassign [$sram_pin getAvgXY] found pin_x pin_y

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu $sram_buffer_offset]}] $pin_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block sram_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $sram_pin connect $buffer_net
    set buffer_input [$buffer findITerm A]
    incr index

    # Each try ranks the candidates by the latency they would give, then
    # learns the buffer and wire offset from the latency it measured.
    set tried {}
    set best ""
    set best_error 1e30
    for {set try 0} {$try < $sram_tap_tries} {incr try} {
        set ranked {}
        foreach entry $tree_nets {
            lassign $entry net arrival x y
            if {$net in $tried} continue
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set guess [expr {$arrival + $sram_offset + $sram_wire_delay * $distance}]
            lappend ranked [list [expr {abs($guess - $target)}] $net $arrival $distance]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] guess_error net arrival distance
        lappend tried $net
        $buffer_input connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [slow_latency [get_pins [$inst getName]/$sram_clock_pin] gpu_clk]
        set error [expr {abs($latency - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $latency]
        }
        if {$error <= $sram_tap_tolerance} break
        set sram_offset [expr {$latency - $arrival - $sram_wire_delay * $distance}]
    }
    lassign $best net latency
    $buffer_input connect $net
    puts [format "  %-42s from %-30s latency %.1f ps, %+.1f ps from the target" \
        [$inst getName] [$net getName] $latency [expr {$latency - $target}]]
}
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
repair_timing -hold -hold_margin $hold_margin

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
