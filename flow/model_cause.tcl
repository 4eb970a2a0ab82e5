# ======================================================================
# model_cause.tcl
# Load response of the interface outputs of the block or of its model
# ======================================================================

# The model check's session first (the same design, corner, constraints
# and port table), then the late delay at each interface output with 0
# and with 4 fF on the port, and on the block the arrival at the pin of
# the cell that drives the port's net, so that a clock-to-output
# difference can be split into the driver's delay and the wire between
# driver and port (scripts/model_cause.py, make model-cause).
source [file join [file dirname [info script]] model_check.tcl]

if {![info exists ::env(MODEL_CAUSE_TABLE)]} {
    utl::error FLW 229 "MODEL_CAUSE_TABLE is not set"
}
set cause_table $::env(MODEL_CAUSE_TABLE)
set stream [open $cause_table w]
puts $stream "# Written by flow/model_cause.tcl, $side side, $corner corner: late arrival\
              at each interface output and at its driver's pin, for each port load in fF"
puts $stream [join {port load edge port_arrival driver driver_cell driver_arrival} \t]
foreach load {0 4} {
    set_load $load $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        set driver none
        set cell none
        if {$side eq "block"} {
            # The output pins on the port's net in the database
            set drivers {}
            set net [[[ord::get_db_block] findBTerm $name] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
                        if {$pin eq ""} {
                            utl::error FLW 230 "$name: no timing pin $pin_name"
                        }
                        lappend drivers $pin
                    }
                }
            }
            if {[llength $drivers] == 1} {
                set driver [lindex $drivers 0]
                set cell [get_property [get_cells -of_objects $driver] ref_name]
            } elseif {[llength $drivers] > 1} {
                utl::error FLW 227 "$name has [llength $drivers] drivers"
            }
        }
        foreach edge {rise fall} {
            # A port has no arrival property: the late delay of the model
            # check (period less setup slack) stands in, and only its
            # change with the load is used on the block
            set port_arrival [port_value $port slack_max_$edge late $period]
            set driver_arrival none
            if {$driver ne "none"} {
                set driver_arrival [get_property $driver arrival_max_$edge]
            }
            foreach value {port_arrival driver_arrival} {
                set number [set $value]
                if {[string is double -strict $number] && abs($number) < 1e20} {
                    set $value [format %.3f $number]
                } else {
                    set $value none
                }
            }
            set driver_name [expr {$driver eq "none" ? "none" : [get_full_name $driver]}]
            puts $stream [join [list $name $load $edge $port_arrival $driver_name $cell $driver_arrival] \t]
        }
    }
}
close $stream
set_load 4 $outputs
utl::info FLW 228 "load response of [llength $outputs] outputs of the $side written to $cause_table"
