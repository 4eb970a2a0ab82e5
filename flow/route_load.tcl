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

# The repair stage swaps cells, registers among them, to RVT, which the
# flow's own views leave out. A session that times the swapped database
# reads their views at both corners, or the paths through them go
# untimed (run 12's final stage reported +29.0 ps of setup where a path
# through an RVT register had 0.0 ps).
proc read_rvt_views {} {
    foreach corner {slow fast} {
        set process [expr {$corner eq "slow" ? "SS" : "FF"}]
        foreach group {AO_RVT_%s_nldm_211120.lib.gz OA_RVT_%s_nldm_211120.lib.gz
                       SIMPLE_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz
                       SEQ_RVT_%s_nldm_220123.lib} {
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_[format $group $process]
        }
    }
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
