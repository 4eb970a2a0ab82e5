# ======================================================================
# cts.tcl
# Clock trees and SRAM clock taps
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

# ----------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------

# The tree builder clusters sparse gated registers over up to 35 x 17 um
# behind one buffer, and such a leaf's far sinks broke the clock-pin slew
# limit after routing. A leaf whose worst sink slew at placement estimates
# exceeds the limit is split in two along its longer side, each half with
# a buffer of the same size at its centre.
proc center_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

if {$leaf_slew_limit > 0} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set long_leaves {}
    foreach driver [$block getInsts] {
        if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_remote_* [$driver getName]]} continue
        set net [[$driver findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![$iterm isClocked]} {
                set leaf 0
                break
            }
            lappend loads $iterm
        }
        if {!$leaf || [llength $loads] < $leaf_split_sinks} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $leaf_slew_limit} {
            lappend long_leaves [list $driver $net $loads $worst]
        }
    }
    set index 0
    foreach entry $long_leaves {
        lassign $entry driver net loads worst
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set ranked {}
        foreach iterm $loads {
            lappend ranked [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
        set ranked [lsort -integer -index $axis $ranked]
        set half [expr {[llength $ranked] / 2}]
        set first {}
        set second {}
        foreach item [lrange $ranked 0 [expr {$half - 1}]] {
            lappend first [lindex $item 0]
        }
        foreach item [lrange $ranked $half end] {
            lappend second [lindex $item 0]
        }

        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
        set split_net [odb::dbNet_create $block [$net getName]_split]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation {*}[center_of $second]
        $buffer setPlacementStatus PLACED
        $driver setLocation {*}[center_of $first]
        incr index
        puts [format "long leaf %-50s %.1f ps, %d sinks over %.1f x %.1f um, split" [$net getName] $worst \
            [llength $loads] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    }
    puts "long leaves split: $index"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $run_dir/6_cts_tree.odb

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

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

# Repeaters from a tree net's nearest pin to a tap buffer, one every
# tap_segment um, so that the tree net itself carries no long wire
set tap_chains [dict create]
proc tap_chain {buffer net near_x near_y} {
    set block [ord::get_db_block]
    set tag [$buffer getName]_repeater
    if {[dict exists $::tap_chains $tag]} {
        foreach repeater [dict get $::tap_chains $tag] {
            set out [[$repeater findITerm Y] getNet]
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $out
        }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set length [ord::dbu_to_microns [expr {abs($buffer_x - $near_x) + abs($buffer_y - $near_y)}]]
    set count [expr {int($length / $::tap_segment)}]
    set master [[ord::get_db] findMaster $::tap_repeater]
    set first_master [[ord::get_db] findMaster $::tap_first_repeater]
    set chain {}
    set input_net $net
    for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {double($k) / $count}]
        set repeater [odb::dbInst_create $block [expr {$k ? $master : $first_master}] ${tag}_$k]
        $repeater setLocation [expr {int($near_x + $fraction * ($buffer_x - $near_x))}] \
            [expr {int($near_y + $fraction * ($buffer_y - $near_y))}]
        $repeater setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${tag}_${k}_net]
        $out setSigType CLOCK
        [$repeater findITerm A] connect $input_net
        [$repeater findITerm Y] connect $out
        set input_net $out
        lappend chain $repeater
    }
    dict set ::tap_chains $tag $chain
    [$buffer findITerm A] connect $input_net
    return $count
}

# Tap buffers hang on the ungated tree net whose latency comes nearest
# their target. Each try ranks the nets by the latency they would give,
# then learns the buffer and wire offset from the latency it measured.
proc tap_from_tree {buffer sink x y clock target {input_pin A} {offset ""} {tolerance ""} {at_net 0}} {
    set tolerance [expr {$tolerance eq "" ? $::tap_tolerance : $tolerance}]
    set buffer_input [$buffer findITerm $input_pin]
    set offset [expr {$offset eq "" ? $::tap_buffer_delay : $offset}]
    set tried {}
    set best ""
    set best_error 1e30
    set current [$buffer_input getNet]
    if {$current ne "NULL"} {
        set latency [clock_latency [get_pins $sink] $clock slow]
        set best [list $current $latency [$buffer getLocation]]
        set best_error [expr {abs($latency - $target)}]
        lappend tried $current
    }
    for {set try 0} {$try < $::tap_tries} {incr try} {
        set ranked {}
        foreach entry [dict get $::tree_nets $clock] {
            lassign $entry net arrival net_x net_y
            if {$net in $tried} continue
            set distance 1e30
            set near_x $x
            set near_y $y
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $buffer} continue
                lassign [$iterm getAvgXY] found pin_x pin_y
                set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set near_x $pin_x
                    set near_y $pin_y
                }
            }
            set distance [ord::dbu_to_microns $distance]
            set guess [expr {$arrival + $offset + $::tap_wire_delay * $distance}]
            set penalty [expr {$at_net ? 0.0 : max(0.0, $distance - $::tap_reach) * $::tap_reach_penalty}]
            lappend ranked [list [expr {abs($guess - $target) + $penalty}] $net $arrival $distance $near_x $near_y]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] cost net arrival distance near_x near_y
        set repeaters 0
        if {$at_net} {
            set repeaters [tap_chain $buffer $net $near_x $near_y]
        }
        lappend tried $net
        if {!$at_net} {
            $buffer_input connect $net
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [clock_latency [get_pins $sink] $clock slow]
        set error [expr {abs($latency - $target)}]
        puts [format "    try %d %-34s arrival %.1f distance %.1f repeaters %d guess %.1f measured %.1f" $try [$net getName] $arrival $distance $repeaters [expr {$arrival + $offset + $::tap_wire_delay * $distance}] $latency]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $latency [list $near_x $near_y]]
        }
        if {$error <= $tolerance} break
        set offset [expr {$latency - $arrival - $::tap_wire_delay * $distance}]
    }
    lassign $best net latency location
    if {$at_net} {
        tap_chain $buffer $net {*}$location
    } else {
        $buffer_input connect $net
    }
    puts [format "  %-42s from %-30s latency %.1f ps, %+.1f ps from the target" \
        $sink [$net getName] $latency [expr {$latency - $target}]]
}

report_worst_slack -max -digits 1
set tree_nets [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_remote_* [$inst getName]]} continue
    set clock [ungated_root $net]
    if {$clock eq ""} continue
    set arrival [clock_latency [get_pins [$inst getName]/[[$driver getMTerm] getName]] $clock slow]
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
# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

# Registers behind each clock gate, through the gate's own buffers
proc gated_registers {gate} {
    set found {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$iterm isClocked]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc mean_latency {pins clock} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_latency [get_pins $pin] $clock slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A delay buffer between a gate and its tree net
proc insert_gate_buffer {gate cell} {
    set block [ord::get_db_block]
    set clock_input [$gate findITerm CLK]
    set tree_net [$clock_input getNet]
    lassign [inst_center $gate] x y
    set name [string map {\\ {} [ _ ] _ . _} [$gate getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdelay_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_gatedelay_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $clock_input connect $net
    return $buffer
}

proc remove_gate_buffer {gate buffer} {
    set net [[$buffer findITerm Y] getNet]
    [$gate findITerm CLK] connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# The tree builder leaves gated branches 10 to 35 ps ahead of the
# ungated registers, so each gate is moved to the tree net that brings
# its registers' mean to the ungated mean
if {$gate_balance} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [ungated_root $net] ne "gpu_clk"} continue
        lappend gates $inst
    }
    set gated_pins [dict create]
    foreach gate $gates {
        foreach pin [gated_registers $gate] {
            dict set gated_pins [string map {\\ {}} $pin] [$gate getName]
        }
    }
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] gpu_clk] {
        if {[dict exists $gated_pins [string map {\\ {}} [get_full_name $pin]]]} continue
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
    }
    set ungated_mean [expr {$sum / $count * 1e12}]
    puts [format "gpu_clk ungated register mean %.1f ps over %d registers" $ungated_mean $count]
    set leads {}
    foreach gate $gates {
        set pins [gated_registers $gate]
        set lead [expr {$ungated_mean + $gate_balance_bias - [mean_latency $pins gpu_clk]}]
        lappend leads [list $gate $lead [llength $pins]]
        puts [format "gate %-40s %4d registers %+.1f ps from the ungated mean" [$gate getName] [llength $pins] [expr {-$lead}]]
    }

    # Delay of each buffer size, measured once at the registers of the
    # gate with the largest lead. The gate's own clock pin overstates it,
    # because the buffer also unloads the tree net and the gate then
    # drives from a stronger source.
    set probe [lindex [lsort -real -decreasing -index 1 $leads] 0 0]
    set probe_pins [gated_registers $probe]
    set before [mean_latency $probe_pins gpu_clk]
    set buffer [insert_gate_buffer $probe [lindex $gate_delay_cells 0]]
    set delays [dict create]
    foreach cell $gate_delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict set delays $cell [expr {[mean_latency $probe_pins gpu_clk] - $before}]
        puts [format "gate delay %-24s %.1f ps" $cell [dict get $delays $cell]]
    }
    remove_gate_buffer $probe $buffer

    set inserted 0
    foreach entry $leads {
        lassign $entry gate lead
        set best ""
        set best_error [expr {abs($lead)}]
        dict for {cell delay} $delays {
            if {abs($lead - $delay) < $best_error} {
                set best $cell
                set best_error [expr {abs($lead - $delay)}]
            }
        }
        if {$best eq ""} continue
        insert_gate_buffer $gate $best
        incr inserted
        puts [format "  %-42s %s, %+.1f ps expected" [$gate getName] $best [expr {[dict get $delays $best] - $lead}]]
    }
    puts "gate delay buffers: $inserted"
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Tree nets and register mean again
    set tree_nets [dict create]
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match clkbuf* [$inst getName]] || [string match clkbuf_remote_* [$inst getName]]} continue
        set clock [ungated_root $net]
        if {$clock eq ""} continue
        set arrival [clock_latency [get_pins [$inst getName]/[[$driver getMTerm] getName]] $clock slow]
        if {$arrival eq ""} continue
        lassign [$driver getAvgXY] found x y
        dict lappend tree_nets $clock [list $net $arrival $x $y]
    }
    set register_mean [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sum 0.0
        dict for {pin corners} $pins {
            set sum [expr {$sum + [dict get $corners slow]}]
        }
        dict set register_mean $clock [expr {$sum / [dict size $pins] * 1e12}]
    }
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

    tap_from_tree $buffer [$inst getName]/$sram_clock_pin $pin_x $pin_y gpu_clk $target A "" "" $sram_tap_at_net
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

write_checkpoint 6_cts_taps
