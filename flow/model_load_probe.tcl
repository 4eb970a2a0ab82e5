# ======================================================================
# model_load_probe.tcl
# Whether the block's timing at an output port follows set_load
# ======================================================================

# The model check's block session (MODEL_CHECK_SIDE=block), then the
# path to PROBE_PORT reported with 0, 4, 0 and 8 fF on that port, with the
# load that the port's driver sees (make model-load-probe)
source [file join [file dirname [info script]] model_check.tcl]

set port [get_ports $::env(PROBE_PORT)]
if {$port eq ""} {
    utl::error FLW 231 "no port $::env(PROBE_PORT)"
}
foreach load {0 4 0 8} {
    set_load $load $port
    puts "=== set_load $load on $::env(PROBE_PORT): slack_max_rise [get_property $port slack_max_rise]"
    report_checks -rise_to $port -fields {cap slew} -digits 3
}
