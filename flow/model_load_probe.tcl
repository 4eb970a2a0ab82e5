# ======================================================================
# model_load_probe.tcl
# Whether the block's timing at an output port follows set_load
# ======================================================================

# The model check's block session (MODEL_CHECK_SIDE=block), then the
# path to PROBE_PORT with 0, 4, 0 and 8 fF on that port, reported once
# after set_load alone and once after the parasitics are read again
# (make model-load-probe)
source [file join [file dirname [info script]] model_check.tcl]

set port [get_ports $::env(PROBE_PORT)]
if {$port eq ""} {
    utl::error FLW 232 "no port $::env(PROBE_PORT)"
}

proc report_port {what} {
    global port
    puts "=== $what: slack_max_rise [get_property $port slack_max_rise]"
    report_checks -rise_to $port -fields {cap slew} -digits 3
}

foreach load {0 4 0 8} {
    set_load $load $port
    report_port "set_load $load on $::env(PROBE_PORT)"
    read_spef $base.spef
    report_port "set_load $load on $::env(PROBE_PORT), parasitics read again"
}
