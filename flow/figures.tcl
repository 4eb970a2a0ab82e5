# ======================================================================
# figures.tcl
# Area, scan and clock figures of one stage
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set database $::env(FIGURES_ODB)
set out_dir  $::env(FIGURES_OUT)
set parts    $::env(FIGURES_PARTS)
file mkdir $out_dir

set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

# Fill and decap cells count neither as cells nor as used area
set classes {macro tap fill cell slvt flop scan_flop spare spare_flop}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set found  {}
    if {[$master isBlock]} {
        lappend found macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend found tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
        lappend found fill
    } else {
        lappend found cell
        if {[string match *_SL $name]} {
            lappend found slvt
        }
        if {[string match *DFF* $name] || [string match SDF* $name]} {
            lappend found flop
        }
        if {[string match SDFH* $name]} {
            lappend found scan_flop
        }
        if {[string match spare_* [$inst getName]]} {
            lappend found spare
            if {[$master findMTerm CLK] ne "NULL"} {
                lappend found spare_flop
            }
        }
    }
    foreach class $found {
        incr count($class)
        set area($class) [expr {$area($class) + $size}]
    }
}

set core [$block getCoreArea]
set area_file [open $out_dir/area.txt w]
puts $area_file [format "core 1 %.3f" [expr {[microns [$core dx]] * [microns [$core dy]]}]]
foreach class $classes {
    puts $area_file [format "%s %d %.3f" $class $count($class) $area($class)]
}
close $area_file

if {"scan" ni $parts && "clock" ni $parts} {
    exit
}

# ----------------------------------------------------------------------
# Clock of each register
# ----------------------------------------------------------------------

# Port and inversion count behind a clock net, through buffers, inverters
# and clock gates
array set clock_cache {}
proc clock_source {net} {
    global clock_cache
    set walked {}
    set inversions 0
    while {1} {
        set name [$net getName]
        if {[info exists clock_cache($name)]} {
            lassign $clock_cache($name) port more
            set result [list $port [expr {$inversions + $more}]]
            break
        }
        lappend walked $name $inversions
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set result [list [[lindex $ports 0] getName] $inversions]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set result [list undriven 0]
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG*    {set net [[$inst findITerm CLK] getNet]}
            BUF*    -
            HB*     {set net [[$inst findITerm A] getNet]}
            INV*    {set net [[$inst findITerm A] getNet]; incr inversions}
            default {set result [list "[[$inst getMaster] getName]" 0]; break}
        }
        if {$net eq "NULL"} {
            set result [list undriven 0]
            break
        }
    }
    lassign $result port total
    foreach {name before} $walked {
        set clock_cache($name) [list $port [expr {$total - $before}]]
    }
    return $result
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Scan loads of a net: SI pins and scan_out ports, found through any
# buffers and inverters that repair has put on the chain
proc scan_loads {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

if {"scan" in $parts} {
    set scan_file [open $out_dir/scan.txt w]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set visited [dict create]
        set end open
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end [expr {[llength $loads] ? "fork" : "open"}]
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[dict exists $visited [$target getName]]} {
                set end loop
                break
            }
            dict set visited [$target getName] 1
            lappend flops $target
            set net [[$target findITerm QN] getNet]
        }
        puts $scan_file [format "chain %d %s %d" $chain $end [llength $flops]]
        foreach flop $flops {
            lassign [clock_source [[$flop findITerm CLK] getNet]] port inversions
            puts $scan_file [format "flop %d %s %s %s" $chain [plain_name $flop] $port \
                [expr {$inversions % 2 ? "fall" : "rise"}]]
        }
    }
    close $scan_file
}

if {"clock" ni $parts} {
    exit
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Before the tree is built a clock port or gate drives hundreds of
# registers on one net, and after it no leaf drives more than a few tens
set leaf_limit 64

set leaf_sinks [dict create]
set leaf_clock [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set pin [clock_pin $inst]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    dict incr leaf_sinks [$net getName]
    dict set leaf_clock [$net getName] [lindex [clock_source $net] 0]
}

set clock_file [open $out_dir/clock.txt w]
set built 0
foreach clock {gpu_clk ref_clk} {
    set largest 0
    set largest_net none
    dict for {net sinks} $leaf_sinks {
        if {[dict get $leaf_clock $net] eq $clock && $sinks > $largest} {
            set largest $sinks
            set largest_net [string map {\\ {}} $net]
        }
    }
    set state [expr {$largest > 0 && $largest <= $leaf_limit ? "built" : "none"}]
    if {$state eq "built"} {
        set built 1
    }
    puts $clock_file [format "tree %s %s %d %s" $clock $state $largest $largest_net]
}

if {!$built} {
    close $clock_file
    exit
}

# ----------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach file $liberty_files {
    read_liberty $file
}

# The repair stage swaps cells, registers among them, to RVT, which the
# flow's own list leaves out. Without these views run 7's 859 RVT scan
# registers had no clock pin.
foreach group {AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
source $platform_dir/setRC.tcl
read_sdc $::env(FIGURES_SDC)

# Figures are nominal SS delays, so the sign-off derates are taken off
unset_timing_derate
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The timer sees extracted parasitics only once they are read back
    write_spef $out_dir/figures.spef
    read_spef $out_dir/figures.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts $clock_file "parasitics $parasitics"

# Registers that launch to or capture from a south port
set south_inputs  [get_ports {xb_* axi_*} -filter "direction == input"]
set south_outputs [get_ports {xb_* axi_*} -filter "direction == output"]
set south [dict create]
foreach cell [concat \
        [get_fanout -from $south_inputs -endpoints_only -flat -only_cells] \
        [get_fanin -to $south_outputs -startpoints_only -flat -only_cells]] {
    dict set south [get_full_name $cell] 1
}

# Latency of the active edge, measured as the port budgets measure it
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

proc pin_latency {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        return -1e-9
    }
    return [lindex [dict get $found $clock] 1]
}

foreach clock {gpu_clk ref_clk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "flop"}]
        puts $clock_file [format "pin %s %s %d %.2f %s" $clock $kind \
            [dict exists $south [get_full_name $cell]] [expr {[pin_latency $pin $clock] * 1e12}] \
            [string map {\\ {}} [get_full_name $pin]]]
    }
}
close $clock_file
