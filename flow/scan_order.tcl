# ======================================================================
# scan_order.tcl
# Reorders each scan chain by clock arrival
# ======================================================================

# Stitching follows placement alone, so a hop into a later leaf needs
# hold delay in shift. Each chain keeps its flops and its last flop, and
# the rest are walked from the latest leaf to the earliest. The next leaf
# is the nearest one within scan_order_window ps of the latest left, so
# no hop between leaves captures more than that window after it launches.

namespace eval scan_order {
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable latencies
    array set latencies {}
}

proc scan_order::location {inst} {
    variable dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc scan_order::nearest {items x y} {
    set best ""
    set best_distance 1e30
    foreach item $items {
        lassign [lindex $item 1] item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

# Fast-corner clock arrival at a flop, in ps. Restitching changes no
# clock, so each flop's arrival is read once.
proc scan_order::latency {inst} {
    variable latencies
    set name [$inst getName]
    if {![info exists latencies($name)]} {
        set pin [get_pins $name/CLK]
        set found [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
        if {[llength $found] != 1 || [set latency [clock_latency $pin [lindex $found 0] fast]] eq ""} {
            utl::error FLW 130 "scan_order: no single clock arrival at $name/CLK"
        }
        set latencies($name) $latency
    }
    return $latencies($name)
}

# Hops that capture more than the window after they launch
proc scan_order::late_hops {flops window} {
    set late 0
    set previous ""
    foreach inst $flops {
        set latency [scan_order::latency $inst]
        if {$previous ne "" && $latency - $previous > $window} {
            incr late
        }
        set previous $latency
    }
    return $late
}

# The scan input and the scan_out side reached from a net, through the
# buffers that repair may have put on a hop or on a long wire. The second is the load on
# this net that leads to the port.
proc scan_order::reach {start chain} {
    set scan_inputs {}
    set port_load ""
    set frontier [list [list $start ""]]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net root
            if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
                set port_load $root
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load_root [expr {$root eq "" ? $iterm : $root}]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend scan_inputs $iterm
                } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output $load_root]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $scan_inputs] > 1 || ([llength $scan_inputs] == 0) == ($port_load eq "")} {
        utl::error FLW 131 "scan_order: chain $chain has no single next hop after [$start getName]"
    }
    return [list [lindex $scan_inputs 0] $port_load]
}

# Flops from scan_in to scan_out, the net into the first, and the load
# that leads from the last to scan_out
proc scan_order::trace {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    lassign [scan_order::reach $net $chain] si port_load
    if {$si eq ""} {
        utl::error FLW 132 "scan_order: scan_in\[$chain\] reaches no flop"
    }
    set in_net [$si getNet]
    set flops {}
    while {$si ne ""} {
        set inst [$si getInst]
        lappend flops $inst
        lassign [scan_order::reach [[$inst findITerm QN] getNet] $chain] si port_load
    }
    if {$port_load eq ""} {
        utl::error FLW 133 "scan_order: chain $chain does not end at its scan_out port"
    }
    return [list $in_net $flops $port_load]
}

# Hop buffers left without a load once the chain is stitched again are
# deleted through the timer's own commands.
proc scan_order::remove_unloaded {nets} {
    set removed 0
    foreach net $nets {
        while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            set inst [[$net getFirstOutput] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            set input [[$inst findITerm A] getNet]
            set name [$net getName]
            delete_instance [get_cells [$inst getName]]
            delete_net [get_nets $name]
            incr removed
            set net $input
        }
    }
    return $removed
}

proc scan_order::walk {flops window start} {
    set leaves [dict create]
    foreach inst [lrange $flops 0 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $inst [scan_order::location $inst] [scan_order::latency $inst]]
    }
    set remaining {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set sum_latency 0.0
        foreach member $members {
            lassign $member inst point latency
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            set sum_latency [expr {$sum_latency + $latency}]
        }
        set count [llength $members]
        lappend remaining [list $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            [expr {$sum_latency / $count}] $members]
    }
    set remaining [lsort -index 0 $remaining]

    lassign $start x y
    set order {}
    while {[llength $remaining]} {
        set latest [tcl::mathfunc::max {*}[lmap leaf $remaining {lindex $leaf 2}]]
        set eligible [lmap leaf $remaining {expr {[lindex $leaf 2] >= $latest - $window ? $leaf : [continue]}}]
        set leaf [scan_order::nearest $eligible $x $y]
        set remaining [lsearch -all -inline -not -exact $remaining $leaf]

        set members [lsort -index 0 [lmap member [lindex $leaf 3] {list [[lindex $member 0] getName] {*}[lrange $member 1 end]}]]
        while {[llength $members]} {
            set member [scan_order::nearest $members $x $y]
            set members [lsearch -all -inline -not -exact $members $member]
            lappend order [[ord::get_db_block] findInst [lindex $member 0]]
            lassign [lindex $member 1] x y
        }
    }
    return [concat $order [list [lindex $flops end]]]
}

# ----------------------------------------------------------------------
# Reorder and restitch
# ----------------------------------------------------------------------

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Each chain keeps its flops, so its line in the list stays as stitched
set headers {}
set chain_file [open $run_dir/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
    if {[string match "chain *" $line]} {
        lappend headers $line
    }
}
close $chain_file

set chain_lines {
    "# chain clock edge length inversions scan_in scan_out x0 y0 x1 y1 (um)"
    "# then its flops from scan_in to scan_out, named as in the Verilog netlist"
}

set late_before 0
set late_after 0
set removed 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [scan_order::trace $chain] in_net flops sink
    if {[llength $flops] != [lindex $headers $chain 4]} {
        utl::error FLW 134 "scan_order: chain $chain holds [llength $flops] flops, stitched with [lindex $headers $chain 4]"
    }

    set in_driver [[$in_net getFirstOutput] getInst]
    set order [scan_order::walk $flops $scan_order_window [scan_order::location $in_driver]]
    incr late_before [scan_order::late_hops $flops $scan_order_window]
    incr late_after [scan_order::late_hops $order $scan_order_window]

    set hop_nets {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {$inst ne [lindex $flops 0]} {
            lappend hop_nets [$si getNet]
        }
        $si disconnect
    }
    $sink disconnect
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $sink connect $previous
    incr removed [scan_order::remove_unloaded [lsort -unique $hop_nets]]

    lappend chain_lines [lindex $headers $chain]
    foreach inst $order {
        lappend chain_lines [string map {\\ {}} [$inst getName]]
    }
}

# The list is written whole, so that a failed stage leaves the stitched one
set chain_file [open $run_dir/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file
puts "scan_order: $removed hop buffers left without a load removed"
puts [format "scan_order: %d chains, hops later than %.1f ps at FF: %d before, %d after" \
    $chain $scan_order_window $late_before $late_after]
