# ======================================================================
# hold_classes.tcl
# Endpoint class and clock skew of each hold buffer
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_settings.tcl

set database $::env(HOLD_ODB)
set spef     $::env(HOLD_SPEF)
set mode     $::env(HOLD_MODE)
set out_file $::env(HOLD_OUT)

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------
# Fast corner with parasitics
# ----------------------------------------------------------------------

read_db $database

# The ECO swaps left RVT flops and hold buffers, which the flow's fast
# views lack, so the RVT twins of the LVT views are read too.
set views $fast_liberty_files
foreach file [lsearch -all -inline -glob $fast_liberty_files *_LVT_*] {
    lappend views [string map {_LVT_ _RVT_} $file]
}

# The kit's clock gates put a condition on their falling arc that, with
# the gate held open in shift, disables the rising arc as well, so no
# register behind a gate would launch or capture. The sequential views
# are read from copies without that condition.
set view_dir [file dirname $out_file]/liberty
file mkdir $view_dir
foreach file $views {
    if {[string match *_SEQ_* $file]} {
        set source [open $file]
        set text [read $source]
        close $source
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set file $view_dir/[file tail $file]
        set copy [open $file w]
        puts -nonewline $copy $text
        close $copy
    }
    read_liberty $file
}

if {$spef ne ""} {
    read_spef $spef
    report_parasitic_annotation
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# The port budgets are taken from the registers' propagated arrival, so
# the tree must count as built when the constraints are read.
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Worst hold path of every endpoint
# ----------------------------------------------------------------------

set hold_outputs {}
foreach inst [get_cells hold*] {
    dict set hold_outputs [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] [get_full_name $inst]
}
if {![dict size $hold_outputs]} {
    utl::error FLW 301 "hold_classes: no hold buffer in $database"
}

# Endpoints whose worst path runs through a hold buffer are the ones it
# was placed for, so they take precedence over the rest of its fanout.
set worst {}
set through {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    dict set worst $pin $end
    foreach step [[$end path] pins] {
        if {[dict exists $hold_outputs $step]} {
            dict lappend through [dict get $hold_outputs $step] $pin
        }
    }
}

# ----------------------------------------------------------------------
# Classes and skew
# ----------------------------------------------------------------------

set interfaces {xb_req_ xb_rsp_ axi_ cmd_ scan_in scan_en test_mode}

proc shift_pin {pin} {
    return [expr {[get_property $pin lib_pin_name] eq "SI" && [string match SDFH* [get_property [$pin instance] ref_name]]}]
}

proc pin_class {pin} {
    if {[$pin is_top_level_port]} {
        return other
    }
    if {[shift_pin $pin]} {
        return scan_shift
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        return sram
    }
    if {[get_property $pin lib_pin_name] eq "D" && [regexp {DFF|^SDF} [get_property [$pin instance] ref_name]]} {
        return reg_to_reg
    }
    return other
}

proc end_class {end} {
    set start [[[$end path] start_path] pin]
    if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        foreach prefix $::interfaces {
            if {[string match $prefix* $name]} {
                return port_[string trimright $prefix _]
            }
        }
        return port_[regsub {\[.*} $name {}]
    }
    return [pin_class [$end pin]]
}

# Clock latency of a path's launching or capturing edge, from its tag
proc latency {arrival tag} {
    if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        utl::error FLW 302 "hold_classes: no clock edge in the tag $tag"
    }
    return [expr {$arrival - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
}

# Capture minus launch clock latency of a hold path
proc skew {end} {
    set capture [$end target_clk_path]
    if {$capture eq "NULL"} {
        return -
    }
    set path  [$end path]
    set start [$path start_path]
    set pin   [$start pin]

    # Every min input delay is 0, so a port's arrival is its reference register's clock
    if {[$pin is_top_level_port]} {
        set launch [latency [$start arrival] [$start tag]]
    } else {
        # The launching clock pin follows the register or macro output on the path
        set pins [$path pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
        regexp {^\d+ \S+ \S+ (\S+ [v^]) } [$start tag] -> edge
        set found {}
        foreach transition {rise fall} {
            set paths [[lindex [$clock_pin vertices] 0] path_iterator $transition min]
            while {[$paths has_next]} {
                set clock_path [$paths next]
                if {[string match "* $edge (clock prop) *" [$clock_path tag]]} {
                    lappend found [latency [$clock_path arrival] [$clock_path tag]]
                }
            }
            $paths finish
        }
        if {![llength $found]} {
            utl::error FLW 303 "hold_classes: no clock arrival at [get_full_name $clock_pin]"
        }
        set launch [tcl::mathfunc::min {*}$found]
    }
    return [format %.1f [expr {([latency [$capture arrival] [$capture tag]] - $launch) * 1e12}]]
}

# ----------------------------------------------------------------------
# One row per hold buffer
# ----------------------------------------------------------------------

# Shift pins are judged in scan_shift only, every other endpoint in func
set table [open $out_file w]
puts $table [join {buffer master area_um2 mode class endpoint startpoint slack_ps skew_ps basis classes} \t]
dict for {output name} $hold_outputs {
    set master [[sta::sta_to_db_inst [$output instance]] getMaster]
    set area [format %.4f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
    set row [list $name [$master getName] $area $mode]

    # A dangling output counts as its own endpoint in the fanout search
    set fanout {}
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            lappend fanout $pin
        }
    }
    if {![llength $fanout]} {
        utl::error FLW 304 "hold_classes: $name reaches no endpoint"
    }
    set candidates {}
    foreach pin $fanout {
        if {[shift_pin $pin] == ($mode eq "scan_shift")} {
            lappend candidates $pin
        }
    }
    if {![llength $candidates]} {
        puts $table [join [concat $row - - - - - none -] \t]
        continue
    }

    set served {}
    if {[dict exists $through $name]} {
        set served [lmap pin [dict get $through $name] {expr {$pin in $candidates ? $pin : [continue]}}]
    }
    set timed [lmap pin $candidates {expr {[dict exists $worst $pin] ? $pin : [continue]}}]
    if {[llength $served]} {
        set basis path
        set pool $served
    } elseif {[llength $timed]} {
        set basis fanout
        set pool $timed
    } else {
        set pin [lindex $candidates 0]
        puts $table [join [concat $row [pin_class $pin] [get_full_name $pin] - - - untimed [pin_class $pin]] \t]
        continue
    }

    set chosen {}
    set classes {}
    foreach pin $pool {
        set end [dict get $worst $pin]
        if {$chosen eq "" || [$end slack] < [$chosen slack]} {
            set chosen $end
        }
        set class [end_class $end]
        if {$class ni $classes} {
            lappend classes $class
        }
    }
    set start [get_full_name [[[$chosen path] start_path] pin]]
    lappend row [end_class $chosen] [get_full_name [$chosen pin]] $start \
        [format %.1f [expr {[$chosen slack] * 1e12}]] [skew $chosen] $basis [join $classes ,]
    puts $table [join $row \t]
}
close $table
puts "hold_classes: [dict size $hold_outputs] hold buffers in $mode written to $out_file"
