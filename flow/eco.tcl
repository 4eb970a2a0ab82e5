# ======================================================================
# eco.tcl
# Threshold-voltage swaps chosen on the routed database
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

set ::clock_tree_built 1
open_corners 8_route
set_propagated_clock [all_clocks]

# A net named as an instance makes the SPEF ambiguous and the netlist
# unreadable (run 9's SRAM tap repeaters before the clock tree stage named
# their nets apart)
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    utl::error FLW 143 "[llength $clashes] net(s) named as an instance: [lrange $clashes 0 9]"
}

# The three flavours of a cell share footprint and pins, so a swap
# changes no wire and the routed database stays as routed
read_rvt_views

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Each corner reads the SPEF itself, or the fast corner keeps estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/8_eco.spef
read_spef -corner slow $run_dir/8_eco.spef
read_spef -corner fast $run_dir/8_eco.spef

# The port budgets' reference register is chosen at the registers' mean
# arrival when the constraints are read, so they are read again on the
# extracted wires. Chosen without them, it was another register than
# sign-off's, and the stage passed response ports whose hold sign-off
# failed by 3.8 ps.
read_constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# Endpoints whose hold slack is under a bound, in ps
proc hold_misses {bound} {
    return [llength [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $bound]]
}

proc flavour_twin {master slower} {
    set name [$master getName]
    if {$slower} {
        set map {_SL _L _L _R}
    } else {
        set map {_R _L _L _SL}
    }
    foreach {from to} $map {
        if {[regsub "${from}\$" $name $to twin]} {
            return [[ord::get_db] findMaster $twin]
        }
    }
    return NULL
}

# Cells that a swap may touch: logic on data paths, not registers, clock
# cells, macros or spares
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    set name [$master getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] || [string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set eco_rounds        12
set eco_path_count    400
set eco_setup_target  25
set eco_setup_reserve 15
set eco_hold_reserve  10
set eco_clock_slew    66

set swapped {}
puts "hold endpoints before the swaps: [hold_misses 0] under 0 ps, [hold_misses $eco_hold_margin] under $eco_hold_margin ps"

# One round of swaps: on each path under the target, the cell with the
# most slack of the other kind to spare moves one flavour. A slack query
# re-times the design and the path objects go stale, so the pins of every
# path are read out first. Timing is brought up to date after every swap,
# since a batch of swaps left stale arrivals behind (a false -857 ps
# setup path).
proc swap_round {reason delay target slower room_slack room_floor} {
    set path_pins {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $::eco_path_count \
            -endpoint_path_count 1 -slack_max $target] {
        set pins {}
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend path_pins $pins
    }

    set used {}
    foreach pins $path_pins {
        set best      NULL
        set best_room $room_floor
        foreach pin_name $pins {
            set pin  [get_pins $pin_name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![swappable $inst] || [flavour_twin [$inst getMaster] $slower] eq "NULL"} continue
            set room [get_property $pin $room_slack]
            if {$room > $best_room} {
                set best      $inst
                set best_room $room
            }
        }
        if {$best ne "NULL"} {
            dict set used [$best getName] $best
        }
    }

    dict for {name inst} $used {
        set twin [flavour_twin [$inst getMaster] $slower]
        replace_cell $name [$twin getName]
        sta::worst_slack_cmd max
        lappend ::swapped [list $reason $name [$twin getName]]
    }
    puts [format "%s round: %d paths under %s ps, %d cells swapped, worst %.1f ps" $reason \
        [llength $path_pins] $target [dict size $used] [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
    return [dict size $used]
}

# Setup first: the cell with the most hold slack goes to the next faster
# flavour. The target leaves room for the port budgets, which sign-off
# reads from its own clock arrivals.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {![swap_round setup max $eco_setup_target 0 slack_min [expr {$eco_hold_margin + $eco_hold_reserve}]]} {
        break
    }
}

# Hold: the cell with the most setup slack goes to the next slower flavour
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {![swap_round hold min $eco_hold_margin 1 slack_max $eco_setup_reserve]} {
        break
    }
}

# Slew: the driver of each pin over its limit goes to the next faster
# flavour, where hold on it allows
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set twin [flavour_twin [$inst getMaster] 0]
        if {$twin eq "NULL" || ![swappable $inst]} continue
        if {[get_property $driver slack_min] < $eco_hold_margin + $eco_hold_reserve} continue
        replace_cell [$inst getName] [$twin getName]
        sta::worst_slack_cmd max
        lappend swapped [list slew [$inst getName] [$twin getName]]
    }
}

# Slew that the fastest driver leaves: the loads of the net go to the
# next slower flavour, whose input capacitance is lower, where setup on
# them allows
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set slow_nets {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]] 1
}
foreach net_name [dict keys $slow_nets] {
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        set twin [flavour_twin [$inst getMaster] 1]
        if {$twin eq "NULL" || ![swappable $inst]} continue
        set output [lindex [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] 0]
        if {$output eq "" || [get_property $output slack_max] < $eco_setup_target} continue
        replace_cell [$inst getName] [$twin getName]
        sta::worst_slack_cmd max
        lappend swapped [list load [$inst getName] [$twin getName]]
    }
}

# A scan input fed straight from the previous register's output has no
# cell to slow down, so that register goes to the next slower flavour
# where setup from it allows. Run 7 left 49 such shift paths under 0 ps
# of hold at FF.
set scan_inputs [get_pins -hierarchical */SI]
set scan_kept {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set launches {}
    foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count $eco_path_count \
            -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        if {[llength $outputs] == 1} {
            lappend launches [lindex $outputs 0]
        }
    }
    set count 0
    set kept 0
    foreach pin_name [lsort -unique $launches] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        if {[dict exists $scan_kept [$inst getName]]} continue
        set master [$inst getMaster]
        set twin [flavour_twin $master 1]
        if {$twin eq "NULL" || [get_property [get_pins $pin_name] slack_max] < $eco_setup_target} continue
        replace_cell [$inst getName] [$twin getName]
        sta::worst_slack_cmd max
        # The slower register's clock-to-output grows with its load, so
        # setup is read again after the swap: in run 12 a register with
        # nine loads went from 25 ps or more to 0.0 ps
        if {[get_property [get_pins $pin_name] slack_max] < $eco_setup_target} {
            replace_cell [$inst getName] [$master getName]
            sta::worst_slack_cmd max
            dict set scan_kept [$inst getName] 1
            incr kept
            continue
        }
        lappend swapped [list scan [$inst getName] [$twin getName]]
        incr count
    }
    puts [format "scan hold round: %d paths under %s ps, %d registers swapped, %d kept for setup, worst %.1f ps" \
        [llength $launches] $eco_hold_margin $count $kept [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$count == 0} {
        break
    }
}

# SRAM inputs need 50 ps of hold, and the SRAM's clock runs ahead of the
# registers by less at FF than at SS. Where an SRAM input still misses
# hold after the rounds above, the cells of its tap chain go one flavour
# faster, from the SRAM up, where setup stays at the target or as it was.
proc macro_hold {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc tap_chain_cells {inst} {
    set cells {}
    set net [[$inst findITerm $::sram_clock_pin] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} break
        lappend cells $cell
        set net [[$cell findITerm A] getNet]
    }
    return $cells
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set hold [macro_hold $inst]
    if {$hold >= $eco_hold_margin} continue
    foreach cell [tap_chain_cells $inst] {
        set master [$cell getMaster]
        set twin [flavour_twin $master 0]
        if {$twin eq "NULL"} continue
        set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
        replace_cell [$cell getName] [$twin getName]
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set trial [macro_hold $inst]
        if {$trial > $hold && $setup >= min($setup_before, $eco_setup_target)} {
            lappend swapped [list tap [$cell getName] [$twin getName]]
            puts [format "SRAM tap %s to %s: %s hold %.1f -> %.1f ps, setup %.1f ps" \
                [$cell getName] [$twin getName] [$inst getName] $hold $trial $setup]
            set hold $trial
        } else {
            replace_cell [$cell getName] [$master getName]
            sta::worst_slack_cmd max
        }
        if {$hold >= $eco_hold_margin} break
    }
}

# Clock-pin slew is judged at TT, which this stage does not load. Run 7's
# worst pin read 71.7 ps here at SS and 62.9 ps at TT, against 60 ps, so
# the buffer of a leaf with a sink over eco_clock_slew at SS goes to the
# next faster flavour
set slow_leaves {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin slew_max] <= $eco_clock_slew} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name $driver]
        set slew [get_property $pin slew_max]
        if {![dict exists $slow_leaves $name] || $slew > [dict get $slow_leaves $name]} {
            dict set slow_leaves $name $slew
        }
    }
}
dict for {driver slew} $slow_leaves {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set twin [flavour_twin [$inst getMaster] 0]
    if {$twin eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    replace_cell [$inst getName] [$twin getName]
    sta::worst_slack_cmd max
    lappend swapped [list clock [$inst getName] [$twin getName]]
    puts [format "clock leaf %s to %s, worst sink slew %.1f ps at SS" [$inst getName] [$twin getName] $slew]
}

puts "cells swapped: [llength $swapped]"
puts "hold endpoints after the swaps: [hold_misses 0] under 0 ps, [hold_misses $eco_hold_margin] under $eco_hold_margin ps"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
check_placement -verbose

set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$setup_after < $eco_setup_margin} {
    utl::error FLW 140 "setup slack [format %.1f $setup_after] ps after the swaps, under $eco_setup_margin ps"
}

# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps, and eco_apply.tcl makes them on the routed
# database as it was written
set list [open $run_dir/8_eco_swaps.txt w]
foreach swap $swapped {
    puts $list $swap
}
close $list
