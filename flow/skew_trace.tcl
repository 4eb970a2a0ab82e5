# ======================================================================
# skew_trace.tcl
# gpu_clk tree arrivals, loads and wires of one database
# ======================================================================

# The timing setup is the one of figures.tcl, so that the sink arrivals
# written here are the ones behind the design figures' gpu_clk skew.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set database $::env(SKEW_ODB)
set out_dir  $::env(SKEW_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing as the design figures time it
# ----------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach file $liberty_files {
    read_liberty $file
}
foreach group {AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
source $platform_dir/setRC.tcl
read_sdc $::env(SKEW_SDC)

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
    write_spef $out_dir/trace.spef
    read_spef $out_dir/trace.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

set trace [open $out_dir/clock_tree.txt w]
fconfigure $trace -buffering line
puts $trace "database $database"
puts $trace "parasitics $parasitics"

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------

# Latency of the active edge, measured as figures.tcl measures it
foreach pin [all_registers -clock gpu_clk -clock_pins -edge_triggered] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found gpu_clk]} {
        puts $trace "sink [plain [get_full_name $pin]] none"
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "flop"}]
    puts $trace [format "sink %s %s %.3f" [plain [get_full_name $pin]] $kind \
        [expr {[lindex [dict get $found gpu_clk] 1] * 1e12}]]
}

# ----------------------------------------------------------------------
# Tree pins and nets
# ----------------------------------------------------------------------

# Arrival of one transition at a pin from the rising gpu_clk edge, in ps,
# midway between early and late as the figure takes it
proc edge_arrival {vertex edge} {
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            lassign $key clock corner source
            if {$clock eq "gpu_clk" && $source eq "rise"} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        return none
    }
    return [format %.3f [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]]
}

proc write_pin {pin net_name} {
    global trace
    set vertex [lindex [$pin vertices] 0]
    set instance [$pin instance]
    set cell [[$instance cell] name]
    lassign [[sta::sta_to_db_inst $instance] getLocation] x y
    set values {}
    foreach edge {rise fall} {
        lappend values [edge_arrival $vertex $edge]
    }
    foreach edge {rise fall} {
        lappend values [format %.3f [expr {[$vertex slew $edge max] * 1e12}]]
    }
    puts $trace [format "pin %s %s %s %.3f %.3f %s %s %s %s %s" [plain [get_full_name $pin]] $cell \
        [$pin port_name] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [plain $net_name] {*}$values]
}

# Via count and routed length by layer in um, summed over the segments
# between the points of each path. dbWire's own getLength gives no value
# through Tcl.
set decoder [odb::dbWireDecoder]
proc wire_lengths {wire} {
    global decoder
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [dict create]
    set via_count 0
    set last {}
    set layer none
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in $starts} {
            set last {}
            set layer [[$decoder getLayer] getName]
            continue
        }
        if {$opcode in $vias} {
            set layer [[$decoder getLayer] getName]
            incr via_count
            continue
        }
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } else {
            continue
        }
        if {[llength $last]} {
            set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            dict incr lengths $layer $step
        }
        set last $point
    }
    set result [dict create vias $via_count]
    foreach layer [lsort [dict keys $lengths]] {
        dict set result $layer [expr {double([dict get $lengths $layer]) / $scale}]
    }
    return $result
}

# Cells the tree passes through, by master name and input pin. A net's
# port is no pin of its pin iterator, so the root net is written without
# a driver.
set through {ICG* CLK BUF* A HB* A INV* A}

set scene [sta::cmd_scene]
set frontier [get_nets gpu_clk]
set visited [dict create]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set name [get_full_name $net]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1

        set driver none
        set loads 0
        set pins {}
        set pin_iterator [$net pin_iterator]
        while {[$pin_iterator has_next]} {
            lappend pins [$pin_iterator next]
        }
        $pin_iterator finish
        foreach pin $pins {
            if {[$pin is_driver]} {
                set driver [plain [get_full_name $pin]]
            }
            if {[$pin is_load]} {
                incr loads
            }
        }

        set length 0.0
        set layers {}
        set vias 0
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire ne "NULL"} {
            set lengths [wire_lengths $wire]
            set vias [dict get $lengths vias]
            dict unset lengths vias
            dict for {layer microns} $lengths {
                set length [expr {$length + $microns}]
                lappend layers [format "%s=%.2f" $layer $microns]
            }
        }
        puts $trace [format "net %s %s %d %.3f %.3f %.3f %s %d" [plain $name] $driver $loads $length \
            [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
            [expr {[llength $layers] ? [join $layers ,] : "-"}] $vias]

        foreach pin $pins {
            write_pin $pin $name
            if {![$pin is_load]} continue
            set instance [$pin instance]
            set cell [[$instance cell] name]
            set followed 0
            foreach {pattern input} $through {
                if {[string match $pattern $cell] && [$pin port_name] eq $input} {
                    set followed 1
                }
            }
            if {!$followed} continue
            set instance_pins [$instance pin_iterator]
            while {[$instance_pins has_next]} {
                set output [$instance_pins next]
                if {[$output is_driver] && [$output net] ne "NULL"} {
                    lappend next [$output net]
                }
            }
            $instance_pins finish
        }
    }
    set frontier $next
}
close $trace
