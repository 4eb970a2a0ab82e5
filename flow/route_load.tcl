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
