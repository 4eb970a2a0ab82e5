# ======================================================================
# handoff_common.tcl
# Procedures shared by the hand-off sessions
# ======================================================================

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        utl::error FLW 202 "$path is missing or empty"
    }
}

# The repair stage swaps cells, registers among them, to RVT, which the
# flow's lists of views leave out. Without those views every path
# through a swapped cell is lost, so each LVT view comes with its RVT
# twin.
proc with_rvt_twins {files} {
    set views $files
    foreach file [lsearch -all -inline -glob $files *_LVT_*] {
        lappend views [string map {_LVT_ _RVT_} $file]
    }
    return $views
}

# The timer keeps each driver's reduced net from its first delay
# calculation, port load included, and set_load does not renew it.
# Reading the parasitics again does, so a block's parasitics are named.
proc set_port_load {load ports spef} {
    set_load $load $ports
    if {$spef ne ""} {
        read_spef $spef
    }
}
