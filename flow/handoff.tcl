# ======================================================================
# handoff.tcl
# Hand-off views of oilbird_rsv and their read-back checks
# ======================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/route_settings.tcl
source $flow_dir/handoff_common.tcl

set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set base        $handoff_dir/$design_name

set views {abstract check_abstract timing check_timing netlist check_netlist}
if {$view ni $views} {
    utl::error FLW 209 "HANDOFF_VIEW '$view' is none of: $views"
}

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

#                 libraries            suffix  volts
set corners [dict create \
    slow  [list   $liberty_files       ss      0.63] \
    fast  [list   $fast_liberty_files  ff      0.77]]

if {$view in {timing check_timing}} {
    set corner $::env(HANDOFF_CORNER)
    if {![dict exists $corners $corner]} {
        utl::error FLW 201 "HANDOFF_CORNER must be slow or fast, not '$corner'"
    }
    lassign [dict get $corners $corner] corner_libraries corner_suffix corner_volts
    set model_library ${design_name}_$corner_suffix
    if {[info exists ::env(MODEL_SIDE)]} {
        append model_library _$::env(MODEL_SIDE)
    }
    set model_file    $::env(MODEL_FILE)
}

# ----------------------------------------------------------------------
# Shared queries
# ----------------------------------------------------------------------

proc report_faults {what faults} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 203 "$what: [llength $faults] fault(s), see above"
    }
    utl::info FLW 204 "$what: passed"
}

# Taps, fill and decap have supply pins only
proc physical_masters {block} {
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $names $name]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        dict set names $name $signals
    }
    return [dict keys [dict filter $names value 0]]
}

# Pin names and uses, read from the abstract's text
proc lef_pins {path} {
    set pins {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set pin $name
        } elseif {[info exists pin] && [regexp {^    USE (\w+) ;} $line -> use]} {
            dict set pins $pin $use
        } elseif {[regexp {^  OBS} $line]} {
            break
        }
    }
    close $stream
    return $pins
}

proc compare_names {what expected found} {
    set faults {}
    set missing {}
    set extra {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        lappend faults "$what lacks [llength $missing] pin(s) of the abstract: [lrange $missing 0 5]"
    }
    if {[llength $extra]} {
        lappend faults "$what has [llength $extra] pin(s) that the abstract lacks: [lrange $extra 0 5]"
    }
    return $faults
}

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    require_file $base.odb
    read_db $base.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
    set units [$block getDbUnitsPerMicron]

    write_abstract_lef -bloat_occupied_layers $base.lef

    # Only the supply grid lies above M7. Its pins stay open for the top
    # to connect, and its other straps are written as they are drawn, so
    # that the top can route between them.
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= $top_level} continue
                set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $pin_boxes} continue
                dict lappend straps [$layer getName] [lrange $shape 1 end]
            }
        }
    }

    set stream [open $base.lef]
    set lines [split [read $stream] \n]
    close $stream

    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> name]} {
            set skip [expr {[[$tech findLayer $name] getRoutingLevel] > $top_level}]
        } elseif {$in_obstruction && [regexp {^  END} $line]} {
            dict for {name boxes} $straps {
                lappend kept "    LAYER $name ;"
                foreach box $boxes {
                    lappend kept "     RECT  [join [lmap value $box {format %.3f [expr {double($value) / $units}]}]] ;"
                }
            }
            set in_obstruction 0
            set skip 0
        }
        if {!$skip} {
            lappend kept $line
        }
    }

    set stream [open $base.lef w]
    puts -nonewline $stream [join $kept \n]
    close $stream

    dict for {name boxes} $straps {
        utl::info FLW 205 "$name: [llength $boxes] strap(s) written as obstructions"
    }
}

if {$view eq "check_abstract"} {
    require_file $base.lef
    read_lef $tech_lef
    read_lef $base.lef

    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        utl::error FLW 206 "$base.lef holds no macro $design_name"
    }
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $route_max_layer] getRoutingLevel]
    set units [$tech getDbUnitsPerMicron]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]

    set faults {}
    if {![$master isBlock]} {
        lappend faults "class is [$master getType], not BLOCK"
    }
    if {$area == 0} {
        lappend faults "size is zero"
    }

    set supplies {}
    foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
            lappend faults "pin [$mterm getName] has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getSigType]
        }
    }
    foreach type {POWER GROUND} {
        if {$type ni $supplies} {
            lappend faults "no $type pin"
        }
    }

    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        dict incr covered [$layer getName] [expr {[$box getDX] * [$box getDY]}]
    }

    # Above M7 only the supply straps obstruct, a VDD and a VSS strap in
    # every pitch of the M8 mesh
    lassign $m8_straps - strap_width - strap_pitch
    set strap_share [expr {2 * $strap_width / $strap_pitch}]

    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name  [$layer getName]
        set level [$layer getRoutingLevel]
        set share [expr {[dict exists $covered $name] ? [dict get $covered $name] / $area : 0}]
        if {$level <= $top_level && $share < 0.9} {
            lappend faults "$name is obstructed over [format %.0f [expr {100 * $share}]]% of the block"
        }
        if {$level > $top_level && $share > $strap_share} {
            lappend faults "$name, above $route_max_layer, is obstructed over [format %.0f [expr {100 * $share}]]% of the block"
        }
        if {[dict exists $covered $name]} {
            puts [format "  %-4s obstructed %5.1f%%" $name [expr {100 * $share}]]
        }
    }

    puts "  $design_name [expr {double([$master getWidth]) / $units}] x\
          [expr {double([$master getHeight]) / $units}] um, [llength [$master getMTerms]] pins"
    report_faults "abstract $base.lef" $faults
}

# ----------------------------------------------------------------------
# Liberty timing model
# ----------------------------------------------------------------------

# A session holds one corner only, because with both loaded the fast
# model takes the slow clock-to-output. The constraints come without
# set_driving_cell and set_load, which the model would count into every
# arc, and without derates, which write_timing_model leaves out anyway.
if {$view eq "timing"} {
    require_file $base.odb
    read_db $base.odb
    # Without the RVT views, run 13's SS model of A0 had no arcs at 39 ports
    foreach file [with_rvt_twins $corner_libraries] {
        read_liberty $file
    }
    require_file $base.spef
    read_spef $base.spef

    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $model_library -cell_name $design_name $model_file
}

if {$view eq "check_timing"} {
    require_file $model_file
    require_file $base.lef
    read_liberty $model_file

    set cell [get_lib_cells -quiet $model_library/$design_name]
    if {$cell eq ""} {
        utl::error FLW 207 "$model_file holds no cell $model_library/$design_name"
    }

    set names {}
    foreach pin [get_lib_pins $model_library/$design_name/*] {
        if {![$pin is_bus]} {
            lappend names [get_name $pin]
        }
    }
    set faults [compare_names "the model" [dict keys [lef_pins $base.lef]] $names]

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            lappend faults "no $role arcs"
        }
    }

    set stream [open $model_file]
    set text [read $stream]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] || $volts != $corner_volts} {
        lappend faults "nominal voltage is not $corner_volts V of the $corner corner"
    }

    puts "  [llength $names] pins, arcs: $roles"
    report_faults "model $model_file" $faults
}

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------

if {$view eq "netlist"} {
    require_file $base.odb
    read_db $base.odb
    set block [ord::get_db_block]
    set physical [physical_masters $block]
    utl::info FLW 208 "left out of the netlist: [join $physical {, }]"
    write_verilog -remove_cells $physical $base.v
}

if {$view eq "check_netlist"} {
    set constraint_files {}
    foreach mode {func scan_shift} {
        foreach corner {ss tt ff} {
            lappend constraint_files ${base}_${mode}_$corner.sdc
        }
    }
    foreach file [concat $base.v $base.spef $base.lef $constraint_files] {
        require_file $file
    }

    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_libraries
    read_verilog $base.v
    link_design $design_name
    set block [ord::get_db_block]

    set faults {}
    foreach name [physical_masters $block] {
        lappend faults "physical-only cell $name in the netlist"
    }

    set abstract [lef_pins $base.lef]
    set signals {}
    dict for {name use} $abstract {
        if {$use ni {POWER GROUND}} {
            lappend signals $name
        }
    }
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    lappend faults {*}[compare_names "the netlist" $signals $ports]

    # Only a driver without a load may lack parasitics, such as a spare
    # gate's output or an unused port bit.
    read_spef $base.spef
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set unannotated 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr unannotated
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            lappend faults "unannotated driver $name not found"
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend faults "no parasitics on net [$net getName], which has loads"
        }
    }
    if {[regexp {Found ([1-9][0-9]*) partially unannotated} $annotation -> partial]} {
        lappend faults "$partial drivers partially annotated"
    }

    # A second constraint file in one session would replace input delays
    # that have a reference pin, after which OpenSTA can crash. The
    # constraint check reads the SS and FF files in full, and the TT files
    # differ from them only in their reference registers, so only those
    # are looked up here.
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    foreach file $constraint_files {
        set stream [open $file]
        set names [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $stream]]
        close $stream
        if {![llength $names]} {
            lappend faults "[file tail $file] names no reference register"
        }
        foreach {- name} $names {
            if {![dict exists $clock_pins $name]} {
                lappend faults "[file tail $file] counts from $name, no register clock pin of the netlist"
            }
        }
    }

    puts "  [llength [$block getInsts]] cells, [llength $ports] ports,\
          $unannotated drivers without parasitics"
    report_faults "netlist $base.v" $faults
}
