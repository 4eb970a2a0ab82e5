# ======================================================================
# b0_guide.tcl
# Global route guides for one round of touched nets
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $run_dir/unwired.def

# Wired nets are left out of global routing, so only the touched nets are
# routed: this round's and those of later rounds, which the file leaves out
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
global_route -allow_congestion -verbose
write_guides $run_dir/all.guide

set round [dict create]
set listing [open $run_dir/touched.txt]
while {[gets $listing line] >= 0} {
    dict set round [lindex [split $line " "] 1] 1
}
close $listing

set guides [open $run_dir/all.guide]
set kept [open $run_dir/touched.guide w]
set keep 0
while {[gets $guides line] >= 0} {
    if {![regexp {^[(\)]|^\S+ \S+ \S+ \S+ \S+$} $line]} {
        set keep [dict exists $round $line]
    }
    if {$keep} {
        puts $kept $line
    }
}
close $guides
close $kept
