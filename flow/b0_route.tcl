# ======================================================================
# b0_route.tcl
# Incremental route of the nets that stepping B0 touched
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $run_dir/held.def
set block [ord::get_db_block]

set touched {}
set listing [open $run_dir/touched.txt]
while {[gets $listing line] >= 0} {
    set name [lindex [split $line " "] 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 211 "b0_route: no net $name in the held copy"
    }
    lappend touched $net
}
close $listing

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The session starts from a held copy of b0_hold.py, one round of the
# touched nets with every wired net near them as special wiring, which the
# router keeps as it is. Their guides come from b0_guide.tcl.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $run_dir/touched.guide
set_thread_count $route_threads
set started [clock seconds]

# A new wire may meet a held wire that it cannot pass, next to a spare
# cell's pin that A0 left open to wiring, and a pin may show no access
# point (DRT-1231). Such nets are listed, and make runs the round again
# with them among the touched nets. A marker that the router has not
# cleared after a few rounds of repair would not clear later either,
# since only the new wires may move.
set repair_rounds 10
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $repair_rounds \
                       -verbose 1} message]
set route_log [utl::teeStringEnd]

set blocking [dict create]
if {$failed} {
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set iterm [$block findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set blocking [[$iterm getNet] getName] 1
        }
    }
} elseif {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    foreach {line name} [regexp -all -inline {net:(\S+)} [read $report]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && $name ni {VDD VSS}} {
            dict set blocking $name 1
        }
    }
    close $report
}

set listing [open $run_dir/blocking.txt w]
foreach name [dict keys $blocking] {
    puts $listing "net $name"
}
close $listing
if {$failed} {
    if {![dict size $blocking]} {
        utl::error FLW 212 "b0_route: detailed route failed: $message"
    }
    puts "incremental route: stopped, [dict size $blocking] nets to route again"
    exit
}
set route_seconds [expr {[clock seconds] - $started}]

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "incremental route: [llength [lsort -unique $touched]] touched nets, $route_seconds s, $markers violations"

# ----------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------

set listing [open $run_dir/routed_touched.txt w]
foreach net [lsort -unique $touched] {
    puts $listing "net [$net getName]"
}
close $listing

write_def $run_dir/routed.def
