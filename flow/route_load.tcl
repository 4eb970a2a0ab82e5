# ======================================================================
# route_load.tcl
# Opens a stage with slow and fast timing views
# ======================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/route_settings.tcl

proc open_corners {name} {
    read_db $::run_dir/$name.odb
    define_corners slow fast
    foreach file $::liberty_files {
        read_liberty -corner slow $file
    }
    foreach file $::fast_liberty_files {
        read_liberty -corner fast $file
    }
    read_constraints
    apply_settings

    # Hold repair may use the delay cells that placement keeps out
    unset_dont_use $::hold_cells
}

# OpenROAD's hold repair restarts its buffer count at each undo, and its
# pass loop then sees no progress and stops short of the margin (run 7's
# log gave 441 where the database held 8,217). The repair is called again
# while hold is under the margin and the last call still added buffers.
proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Clock latency at a pin, in ps, at one corner; needs the sign-off SDC
# helpers (/opt/signoff/sdc.tcl) and "" where the clock does not arrive
proc clock_latency {pin clock corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    return [expr {[dict get $found $clock $corner] * 1e12}]
}

proc repair_hold {margin {calls 4}} {
    set count [hold_buffer_count]
    for {set call 1} {$call <= $calls} {incr call} {
        repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
        set added [expr {[hold_buffer_count] - $count}]
        incr count $added
        set slack [expr {[sta::worst_slack_cmd min] * 1e12}]
        puts [format "hold repair call %d: %d buffers added, %d in the design, worst hold %.1f ps" \
            $call $added $count $slack]
        if {$slack >= $margin || $added == 0} break
    }
}
