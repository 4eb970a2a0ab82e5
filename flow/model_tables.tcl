# ======================================================================
# model_tables.tcl
# Block clock-to-output timing at the model's table loads
# ======================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/route_settings.tcl
source $flow_dir/handoff_common.tcl

set corner $::env(HANDOFF_CORNER)
set base   $::env(HANDOFF_DIR)/$design_name
set arcs   $::env(MODEL_ARCS)
set table  $::env(MODEL_TIMING_TABLE)

if {$corner ni {slow fast}} {
    utl::error FLW 250 "HANDOFF_CORNER must be slow or fast, not '$corner'"
}

# ----------------------------------------------------------------------
# Loads and output arcs of the written model
# ----------------------------------------------------------------------

require_file $arcs
set loads {}
set port_clocks {}
set stream [open $arcs]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        load    { lappend loads [lindex $fields 1] }
        arc     { dict set port_clocks [lindex $fields 1] [lindex $fields 2] }
        default { utl::error FLW 251 "$arcs: unparsed line '$line'" }
    }
}
close $stream
if {![llength $loads] || ![dict size $port_clocks]} {
    utl::error FLW 252 "$arcs lists no load or no arc"
}

# ----------------------------------------------------------------------
# Block, flat
# ----------------------------------------------------------------------

set libraries [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}]
require_file $base.odb
require_file $base.spef
read_db $base.odb
foreach file [with_rvt_twins $libraries] {
    read_liberty $file
}
read_spef $base.spef

# Port delays of 0 ps from each arc's clock edge and no uncertainty, so
# that each slack reads as the port's arrival, as in the model check
read_constraints
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set ports {}
dict for {name clock} $port_clocks {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
        utl::error FLW 253 "$name is no output of the block"
    }
    set_output_delay 0 -clock $clock $port
    lappend ports $port
}

# ----------------------------------------------------------------------
# Arrival and slew at each load
# ----------------------------------------------------------------------

proc checked {value what} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        utl::error FLW 254 "$what is not timed"
    }
    return $value
}

set stream [open $table w]
puts $stream "# Written by flow/model_tables.tcl from $base.odb, $corner corner, times in ps, loads in fF"
puts $stream [join {port clock load edge late early late_slew early_slew} \t]
foreach load $loads {
    set_port_load $load $ports $base.spef

    foreach port $ports {
        set name [get_full_name $port]
        set clock [dict get $port_clocks $name]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set late  [expr {$period - [checked [get_property $port slack_max_$edge] "$name max $edge"]}]
            set early [checked [get_property $port slack_min_$edge] "$name min $edge"]
            set late_slew  [checked [get_property $port slew_max_$edge] "$name max $edge slew"]
            set early_slew [checked [get_property $port slew_min_$edge] "$name min $edge slew"]
            puts $stream [join [list $name $clock $load $edge \
                [format %.5f $late] [format %.5f $early] [format %.5f $late_slew] [format %.5f $early_slew]] \t]
        }
    }
    utl::info FLW 255 "[llength $ports] outputs timed at $load fF"
}
close $stream
