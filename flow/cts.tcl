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
set remote_taps {}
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
    set first [lindex $remote 0]
    lappend remote_taps [list $buffer [[$first getInst] getName]/[[$first getMTerm] getName]]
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

# Tap buffers hang on the ungated tree net whose latency comes nearest
# their target. Each try ranks the nets by the latency they would give,
# then learns the buffer and wire offset from the latency it measured.
proc tap_from_tree {buffer sink x y clock target} {
    set buffer_input [$buffer findITerm A]
    set tried {}
    set best ""
    set best_error 1e30
    for {set try 0} {$try < $::tap_tries} {incr try} {
        set ranked {}
        foreach entry [dict get $::tree_nets $clock] {
            lassign $entry net arrival net_x net_y
            if {$net in $tried} continue
            set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
            set guess [expr {$arrival + $::tap_offset + $::tap_wire_delay * $distance}]
            lappend ranked [list [expr {abs($guess - $target)}] $net $arrival $distance]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] guess_error net arrival distance
        lappend tried $net
        $buffer_input connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [slow_latency [get_pins $sink] $clock]
        set error [expr {abs($latency - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $latency]
        }
        if {$error <= $::tap_tolerance} break
        set ::tap_offset [expr {$latency - $arrival - $::tap_wire_delay * $distance}]
    }
    lassign $best net latency
    $buffer_input connect $net
    puts [format "  %-42s from %-30s latency %.1f ps, %+.1f ps from the target" \
        $sink [$net getName] $latency [expr {$latency - $target}]]
}

report_worst_slack -max -digits 1
set tap_offset $tap_buffer_delay
set tree_nets [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_remote_* [$inst getName]]} continue
    set clock [ungated_root $net]
    if {$clock eq ""} continue
    set arrival [slow_latency [get_pins [$inst getName]/[[$driver getMTerm] getName]] $clock]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    dict lappend tree_nets $clock [list $net $arrival $x $y]
}
dict for {clock nets} $tree_nets {
    puts "ungated $clock tree nets: [llength $nets]"
}

set register_mean [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    dict for {pin corners} $pins {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    dict set register_mean $clock [expr {$sum / [dict size $pins] * 1e12}]
}
set target [expr {[dict get $register_mean gpu_clk] - $sram_clock_lead}]
puts [format "gpu_clk register mean latency %.1f ps, SRAM target %.1f ps" [dict get $register_mean gpu_clk] $target]

# Each SRAM gets a buffer of its own beside its clock pin. A shared tap
# net to several macros was 160 ps slow.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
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
    incr index

    tap_from_tree $buffer [$inst getName]/$sram_clock_pin $pin_x $pin_y gpu_clk $target
}

# ----------------------------------------------------------------------
# Remote sink taps
# ----------------------------------------------------------------------

# A remote sink's buffer fed from its leaf net came 52 ps after the other
# sinks of its clock, so it is fed from the tree net nearest their mean
foreach tap $remote_taps {
    lassign $tap buffer sink
    set clock [ungated_root [[$buffer findITerm A] getNet]]
    if {$clock eq "" || ![dict exists $tree_nets $clock]} {
        utl::warn FLW 70 "remote clock buffer [$buffer getName] is not on an ungated tree, so it stays on its leaf"
        continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    tap_from_tree $buffer $sink $buffer_x $buffer_y $clock [dict get $register_mean $clock]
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
