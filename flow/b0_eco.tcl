# ======================================================================
# b0_eco.tcl
# Stepping B0 from spare and tie cells on A0's database
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

read_db $::env(A0_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register pairs
# ----------------------------------------------------------------------

# A few registers carry another name in the patched synthesis, which
# names the registers below. b0_compare.py pairs them by next state.
set compare_dir $run_dir/compare
file mkdir $compare_dir
set compare_liberty $liberty_files
foreach group {AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
               INVBUF_RVT_SS_nldm_220122} {
    lappend compare_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
lappend compare_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

write_verilog $compare_dir/start.v
exec python3 $flow_dir/b0_compare.py pair --changed $compare_dir/start.v \
    --reference $::env(B0_NETLIST) --liberty {*}$compare_liberty \
    --work $compare_dir --out $compare_dir/pairs.txt >@ stdout 2>@ stderr

set renamed [dict create]
set pairs [open $compare_dir/pairs.txt]
while {[gets $pairs line] >= 0} {
    lassign $line reference_name database_name
    if {![string match #* $line] && $database_name ni {"" "-"}} {
        dict set renamed $reference_name $database_name
    }
}
close $pairs

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc register {name} {
    if {[dict exists $::renamed $name]} {
        set name [dict get $::renamed $name]
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 201 "b0_eco: no register $name in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 202 "b0_eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^([A-Z]+[0-9]*)x} $name -> kind]} {
        return $kind
    }
    return $name
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [master_kind $inst]]
}

# Registers, clock gates and macros end a cone. The session reads no
# Liberty, so a clock pin tells a register.
proc ends_cone {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Inverted value of a register, from its only output
proc inverted {name} {
    return [pin_net [register $name] QN]
}

# Nets that carry a register's value in one polarity: its QN net, or the
# output of an inverter on it, each with the buffer tree behind it
proc value_nets {name polarity} {
    set inverted [inverted $name]
    set roots {}
    if {$polarity eq "inverted"} {
        set roots [list $inverted]
    } else {
        foreach iterm [$inverted getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [master_kind $inst] eq "INV" && ![is_spare $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend roots $output
                }
            }
        }
    }
    set nets {}
    set frontier $roots
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst] && ![is_spare $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# The net among several whose nearest pin is nearest to a point
proc nearest_net {nets near} {
    set best      NULL
    set best_span -1
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set point [location [$iterm getInst]]
            set span  [distance $point $near]
            if {$best_span < 0 || $span < $best_span} {
                set best       $net
                set best_span  $span
                set best_point $point
            }
        }
    }
    return [list $best $best_point]
}

# A register's value in one polarity, brought to a point. The true value
# comes from an inverter already on the QN net where there is one.
proc signal {change name polarity near} {
    set nets [value_nets $name $polarity]
    if {![llength $nets]} {
        lassign [nearest_net [value_nets $name inverted] $near] inverted from
        set true [gate $change INV [list $inverted] "[regsub -all {\W+} $name _]_true" $from]
        return [carry $change $true $from $near [$true getName]]
    }
    lassign [nearest_net $nets $near] net from
    return [carry $change $net $from $near [regsub -all {\W+} $name _]]
}

# A net taken further than a repeater span gets spare buffers on the way,
# since the spare gates drive only a short wire within the slew limit
set repeater_span [ord::microns_to_dbu 70.0]

proc carry {change net from to name} {
    set count 0
    while {[distance $from $to] > $::repeater_span} {
        set fraction [expr {double($::repeater_span) / [distance $from $to]}]
        set step [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                       [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
        set label [string trim [regsub -all {\W+} [regsub {^b0_} $name {}] _] _]
        set net [gate $change BUF [list $net] "${label}_repeat_[incr count]" $step]
        set from [location [[driver_of $net] getInst]]
    }
    return $net
}

proc bring {change net to} {
    return [carry $change $net [location [[driver_of $net] getInst]] $to [$net getName]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The synchronized gpu_clk reset reaches the registers through a buffer
# tree, and any net of the tree carries it. write_master.bready_register
# is loaded with the reset alone.
proc reset_net {near} {
    set net [pin_net [register write_master.bready_register_reg] D]
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [pin_net [$driver getInst] A]
    }
    set best      $net
    set best_span [distance [location [[driver_of $net] getInst]] $near]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach tree_net $frontier {
            foreach iterm [$tree_net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend next $output
                set span [distance [location $inst] $near]
                if {$span < $best_span} {
                    set best      $output
                    set best_span $span
                }
            }
        }
        set frontier $next
    }
    return $best
}

proc centre {names} {
    set x 0
    set y 0
    foreach name $names {
        lassign [location [register $name]] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------

# flow/spares.tcl names each group's cells spare_NNN_*, and ties every
# input of an unused cell to the group's own TIELO
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {![dict size $groups]} {
    utl::error FLW 203 "b0_eco: the database has no spare group"
}

set group_tie    [dict create]
set group_centre [dict create]
dict for {group cells} $groups {
    set x 0
    set y 0
    foreach inst $cells {
        lassign [location $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        if {[master_kind $inst] eq "TIELO"} {
            dict set group_tie $group [pin_net $inst L]
        }
    }
    dict set group_centre $group [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# A flop on a gated leaf would miss responses while its gate is off
proc clock_is_ungated {flop} {
    set net [pin_net $flop CLK]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [master_kind [$driver getInst]] ni {BUF INV CKINVDC}} {
            return 0
        }
        set net [pin_net [$driver getInst] A]
    }
    return 1
}

proc is_free {inst group} {
    set tie [dict get $::group_tie $group]
    switch [master_kind $inst] {
        TIELO   { return 0 }
        TIEHI   { return [expr {[[$inst findITerm H] getNet] eq "NULL"}] }
        SDFH    { return [expr {[[$inst findITerm D] getNet] eq $tie && [clock_is_ungated $inst]}] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
            return 0
        }
    }
    return 1
}

set taken      [dict create]
set touched    [dict create]
set moved_pins [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# The free cell of a kind in the group nearest to the change's logic, or
# to the given point
proc take {change kind {near {}}} {
    if {![llength $near]} {
        set near [dict get $::change_centre $change]
    }
    set best      NULL
    set best_span 0
    dict for {group cells} $::groups {
        set span [distance [dict get $::group_centre $group] $near]
        if {$best ne "NULL" && $span >= $best_span} continue
        foreach inst $cells {
            if {[master_kind $inst] eq $kind && ![dict exists $::taken [$inst getName]]
                && [is_free $inst $group]} {
                set best      $inst
                set best_span $span
                set best_group $group
                break
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 204 "b0_eco: no free spare $kind left for the $change change"
    }
    dict set ::taken [$best getName] [list $change $best_group]
    return $best
}

set input_pins {NAND2 {A B} NOR2 {A B} XOR2 {A B} INV {A} BUF {A} AOI21 {A1 A2 B} OAI21 {A1 A2 B}}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    dict set ::moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

# One spare gate: its inputs leave the group tie for the given nets, and
# its output drives a new net
proc gate {change kind inputs name near} {
    set inst [take $change $kind $near]
    set pins [dict get $::input_pins $kind]
    if {[llength $pins] != [llength $inputs]} {
        utl::error FLW 205 "b0_eco: $kind takes [llength $pins] inputs, $name gives [llength $inputs]"
    }
    $inst setDoNotTouch 0
    foreach pin $pins net $inputs {
        connect [$inst findITerm $pin] $net
    }
    set output [odb::dbNet_create $::block b0_$name]
    connect [$inst findITerm Y] $output
    $inst setDoNotTouch 1
    return $output
}

# A tie of the group nearest to a point: its TIELO, which also holds the
# group's unused inputs, or its free TIEHI
proc tie {change value near} {
    if {$value == 0} {
        set best_span -1
        dict for {group tie_net} $::group_tie {
            set span [distance [dict get $::group_centre $group] $near]
            if {$best_span < 0 || $span < $best_span} {
                set best      [[driver_of $tie_net] getInst]
                set best_span $span
            }
        }
        dict set ::taken [$best getName] [list $change [lindex [split [$best getName] _] 1]]
        return [pin_net $best L]
    }
    set inst [take $change TIEHI $near]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $::block b0_tie_high_[$inst getName]]
    connect [$inst findITerm H] $net
    $inst setDoNotTouch 1
    return $net
}

# ----------------------------------------------------------------------
# Change 1: issue rule
# ----------------------------------------------------------------------

# Spare cells are taken near the change's registers
set change_centre [dict create]
dict set change_centre issue_rule [centre {decoder.issue_enable[0]_reg decoder.issue_enable[1]_reg}]

# Free-slot compare. staging_free only meets this compare in the
# scheduler, so tying bit 0 low there turns "at least 1" into "at least 2".
# Each load on the bit, past buffers and inverters, belongs to the compare
# when its fan-out reaches a scheduler register.
proc reaches_scheduler {inst} {
    set seen [dict create]
    set frontier [list $inst]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set next {}
        foreach gate_inst $frontier {
            foreach iterm [$gate_inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set load_inst [$load getInst]
                    if {![$load isInputSignal] || [dict exists $seen [$load_inst getName]]} continue
                    dict set seen [$load_inst getName] 1
                    if {[ends_cone $load_inst]} {
                        if {[string match scheduler.* [$load_inst getName]]} {
                            return 1
                        }
                        continue
                    }
                    lappend next $load_inst
                }
            }
        }
        set frontier $next
    }
    return 0
}

set compare_loads {}
set frontier [list [list [inverted {datapath.staging.staging_free[0]_reg}] 1]]
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net inverting
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [master_kind $inst]
            if {[is_buffer $inst] || $kind eq "INV"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next [list $output [expr {$inverting ^ ($kind eq "INV")}]]
                }
            } elseif {![ends_cone $inst] && [reaches_scheduler $inst]} {
                lappend compare_loads [list $iterm $inverting]
            }
        }
    }
    set frontier $next
}
if {![llength $compare_loads]} {
    utl::error FLW 206 "b0_eco: no scheduler load on staging_free bit 0"
}
foreach load $compare_loads {
    lassign $load iterm inverting
    connect $iterm [tie issue_rule $inverting [location [$iterm getInst]]]
    puts "issue rule: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied [expr {$inverting ? "high" : "low"}]"
}

# Issue enable, per slot: set while the slot's setup is complete and the
# other slot, older, open and on the same surface, has no fence response.
# Each part is built next to its registers: the enables and the decoder
# state in the west, the surface IDs and the pass state further east.
set decoder_zone [centre {decoder.issue_enable[0]_reg decoder.issue_enable[1]_reg}]
set surface_zone [centre {decoder.slot_surface_id[0]_reg decoder.slot_surface_id[4]_reg}]
set clear_zone   [centre {tracker.pass_state[0]_reg tracker.pass_state[2]_reg}]

# Setup complete: SETUP with FENCE_HIGH decoded, or OPEN, which with the
# two state bits is (state[0] ^ state[1]) & (state[1] | fence_high)
set state0_n   [signal issue_rule {decoder.state[0]_reg} inverted $decoder_zone]
set state1_n   [signal issue_rule {decoder.state[1]_reg} inverted $decoder_zone]
set fence_n    [signal issue_rule decoder.op_fence_high_reg inverted $decoder_zone]
set state_diff [gate issue_rule XOR2 [list $state0_n $state1_n] issue_state_differ $decoder_zone]
set open_fence [gate issue_rule NAND2 [list $state1_n $fence_n] issue_open_or_fence $decoder_zone]
set setup_n    [gate issue_rule NAND2 [list $state_diff $open_fence] issue_setup_seen_n $decoder_zone]

# Same surface ID
set same_parts {}
for {set bit 0} {$bit < 4} {incr bit} {
    set slot0_id [signal issue_rule "decoder.slot_surface_id\[$bit\]_reg" inverted $surface_zone]
    set slot1_id [signal issue_rule "decoder.slot_surface_id\[[expr {$bit + 4}]\]_reg" inverted $surface_zone]
    lappend same_parts [gate issue_rule XOR2 [list $slot0_id $slot1_id] issue_surface_differ_$bit $surface_zone]
}
set same_low  [gate issue_rule NOR2 [lrange $same_parts 0 1] issue_surface_same_low $surface_zone]
set same_high [gate issue_rule NOR2 [lrange $same_parts 2 3] issue_surface_same_high $surface_zone]
set surface_n [gate issue_rule NAND2 [list $same_low $same_high] issue_surface_differ $surface_zone]

# Older pass pending: same surface, and the pass end not yet waiting for
# the clear after the fence response (pass_state 6)
set state2_n   [signal issue_rule {tracker.pass_state[2]_reg} inverted $clear_zone]
set state1_n   [signal issue_rule {tracker.pass_state[1]_reg} inverted $clear_zone]
set state0_n   [signal issue_rule {tracker.pass_state[0]_reg} inverted $clear_zone]
set clear_high [gate issue_rule NOR2 [list $state2_n $state1_n] issue_clear_wait_high $clear_zone]
set pending    [gate issue_rule AOI21 [list $clear_high $state0_n [bring issue_rule $surface_n $clear_zone]] \
                    issue_older_pending $clear_zone]
set pending    [bring issue_rule $pending $decoder_zone]

# The other slot's next open state is the D input of its slot_open
# register. That input is also cleared by reset, which clears the enable
# anyway.
set slot_other_open [list [pin_net [register {decoder.slot_open[1]_reg}] D] [pin_net [register decoder.new_slot_reg] D]]
set current_other   [list [signal issue_rule decoder.tile_accept_slot_reg true $decoder_zone] \
                          [signal issue_rule decoder.tile_accept_slot_reg inverted $decoder_zone]]
set older_not_other [list [signal issue_rule decoder.older_slot_reg inverted $decoder_zone] \
                          [signal issue_rule decoder.older_slot_reg true $decoder_zone]]
set reset           [reset_net $decoder_zone]

for {set slot 0} {$slot < 2} {incr slot} {
    set ended_n [signal issue_rule "decoder.slot_ended\[$slot\]_reg" inverted $decoder_zone]
    set free_n  [signal issue_rule "tracker.slot_free\[$slot\]_reg" inverted $decoder_zone]
    set done    [gate issue_rule OAI21 [list [lindex $current_other $slot] $setup_n $ended_n] \
                     issue_setup_done_$slot $decoder_zone]
    set other   [gate issue_rule NAND2 [list $pending [lindex $slot_other_open $slot]] \
                     issue_other_pending_$slot $decoder_zone]
    set held_n  [gate issue_rule OAI21 [list [lindex $older_not_other $slot] $other $done] \
                     issue_blocked_$slot $decoder_zone]
    set reset_n [gate issue_rule NAND2 [list $reset $free_n] issue_cleared_$slot $decoder_zone]
    set enable  [gate issue_rule NOR2 [list $reset_n $held_n] issue_enable_$slot $decoder_zone]
    connect [[register "decoder.issue_enable\[$slot\]_reg"] findITerm D] $enable
}

# ----------------------------------------------------------------------
# Change 2: write error flag
# ----------------------------------------------------------------------

dict set change_centre error_flag [centre {tracker.response_slot_reg write_master.response_valid_reg}]

# Flops first, since the flags hold through their own outputs
proc spare_flop {change name} {
    set flop [take $change SDFH]
    dict set ::flop_names [$flop getName] $name
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $::block b0_[regsub -all {\W+} $name _]_n]
        [$flop findITerm QN] connect $output
    }
    touch $output
    return $flop
}

set flop_names [dict create]
set error_valid [spare_flop error_flag tracker.response_error_valid_reg]
set slot_error  [list [spare_flop error_flag {tracker.slot_error[0]_reg}] \
                      [spare_flop error_flag {tracker.slot_error[1]_reg}]]

# The flags sit next to the response registers, and the record's flag
# next to the landing buffer
set error_zone [dict get $change_centre error_flag]
set flag_zone  [centre {write_master.landing_data[160]_reg write_master.landing_data[416]_reg}]
set reset      [reset_net $error_zone]

# An error response in the previous cycle, aligned with response_slot
set valid_n        [signal error_flag write_master.response_valid_reg inverted $error_zone]
set code_n         [signal error_flag write_master.response_error_reg inverted $error_zone]
set response_error [gate error_flag NOR2 [list $valid_n $code_n] error_response $error_zone]
set error_valid_n  [gate error_flag NAND2 [list $response_error $reset] error_valid_n $error_zone]
connect [$error_valid findITerm D] [gate error_flag INV [list $error_valid_n] error_valid $error_zone]

# Each slot's flag is set by an error on its slot and held while the
# slot stays open
set error_valid_q [gate error_flag INV [list [pin_net $error_valid QN]] error_valid_q $error_zone]
set slot_match    [list [signal error_flag tracker.response_slot_reg inverted $error_zone] \
                        [signal error_flag tracker.response_slot_reg true $error_zone]]
set slot_is_open  [list [signal error_flag decoder.new_slot_reg true $error_zone] \
                        [signal error_flag {decoder.slot_open[1]_reg} true $error_zone]]
for {set slot 0} {$slot < 2} {incr slot} {
    set flop   [lindex $slot_error $slot]
    set no_set [gate error_flag NAND2 [list $error_valid_q [lindex $slot_match $slot]] error_no_set_$slot $error_zone]
    set closed [gate error_flag NAND2 [list $reset [lindex $slot_is_open $slot]] error_closed_$slot $error_zone]
    connect [$flop findITerm D] \
        [gate error_flag AOI21 [list $no_set [pin_net $flop QN] $closed] error_flag_$slot $error_zone]
}

# Fence record flag: the flag of the slot whose pass is being completed
set pass_slot_n [signal error_flag tracker.pass_job_slot_reg inverted $flag_zone]
set flag_0_n    [bring error_flag [pin_net [lindex $slot_error 0] QN] $flag_zone]
set flag_1      [gate error_flag INV [list [pin_net [lindex $slot_error 1] QN]] error_flag_1_q $error_zone]
set flag_1      [bring error_flag $flag_1 $flag_zone]
set pick_1      [gate error_flag NOR2 [list $pass_slot_n $flag_1] error_pick_1_n $flag_zone]
set pass_error  [gate error_flag AOI21 [list $pass_slot_n $flag_0_n $pick_1] error_pass $flag_zone]

# The A0 record ties its flag bit low. The write master takes the record
# as it is, so the tie cells in the fan-in of the landing buffer's bit 160
# are the flag's.
set flag_pins {}
for {set entry 0} {$entry < 4} {incr entry} {
    set register [register "write_master.landing_data\[[expr {160 + 256 * $entry}]\]_reg"]
    set frontier [list [$register findITerm D]]
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach load $frontier {
            set net [$load getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[master_kind $inst] eq "TIELO"} {
                foreach tied [$net getITerms] {
                    if {$tied eq $load} {
                        lappend flag_pins $load
                    }
                }
                continue
            }
            if {[ends_cone $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next $iterm
                }
            }
        }
        set frontier $next
    }
}
if {![llength $flag_pins]} {
    utl::error FLW 207 "b0_eco: no tie cell in the fan-in of the fence flag bit"
}
foreach load [lsort -unique $flag_pins] {
    connect $load $pass_error
    puts "error flag: [[$load getInst] getName]/[[$load getMTerm] getName] from the pass flag"
}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

# Each cell taken keeps its change in the database, for the spare scripts
set change_cell_limit 30
set counts [dict create]
dict for {name use} $taken {
    lassign $use change group
    set inst [$block findInst $name]
    odb::dbStringProperty_create $inst b0_change $change
    dict incr counts $change
    puts [format "%-12s %-22s %-22s %s" $change $name [[$inst getMaster] getName] \
        [lmap xy [location $inst] {format %.2f [ord::dbu_to_microns $xy]}]]
}
dict for {change count} $counts {
    puts [format "%-12s %3d spare and tie cells" $change $count]
    if {$count > $change_cell_limit} {
        utl::error FLW 208 "b0_eco: the $change change takes $count cells, over $change_cell_limit"
    }
}

set changes [open $compare_dir/changes.txt w]
dict for {name net} $touched {
    puts $changes "net $name"
}
dict for {name value} $moved_pins {
    puts $changes "pin $name"
}
dict for {reference_name database_name} $renamed {
    puts $changes "register $reference_name $database_name"
}
dict for {flop_name name} $flop_names {
    puts $changes "register $name $flop_name"
}
close $changes
puts "touched nets: [dict size $touched]"

# ----------------------------------------------------------------------
# Connection check
# ----------------------------------------------------------------------

# Every register, macro pin and output behind a pin connected anew must be
# proved equal to the patched synthesis before anything is routed
write_verilog $compare_dir/changed.v
exec python3 $flow_dir/b0_compare.py cones --changed $compare_dir/changed.v \
    --reference $::env(B0_NETLIST) --changes $compare_dir/changes.txt \
    --liberty {*}$compare_liberty --work $compare_dir >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Route input
# ----------------------------------------------------------------------

# The touched nets lose their wires, and b0_route.tcl routes them in a
# copy of this design where every other net is held as special wiring
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# DEF keeps neither dont_touch nor properties, so they go in a list
set attributes [open $run_dir/8_connect_attributes.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $attributes "dont_touch [$inst getName]"
    }
}
dict for {name use} $taken {
    puts $attributes "b0_change $name [lindex $use 0]"
}
close $attributes

set listing [open $run_dir/8_connect_touched.txt w]
dict for {name net} $touched {
    puts $listing "net $name"
}
close $listing

write_def $run_dir/8_connect.def
write_db $run_dir/8_connect.odb
