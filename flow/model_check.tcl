# ======================================================================
# model_check.tcl
# Port timing of the block or of its Liberty model
# ======================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/route_settings.tcl
source $flow_dir/handoff_common.tcl

set side      $::env(MODEL_CHECK_SIDE)
set corner    $::env(HANDOFF_CORNER)
set base      $::env(HANDOFF_DIR)/$design_name
set wrapper   $::env(MODEL_WRAPPER)
set table     $::env(MODEL_CHECK_TABLE)

if {$side ni {block model}} {
    utl::error FLW 220 "MODEL_CHECK_SIDE must be block or model, not '$side'"
}
if {$corner ni {slow fast}} {
    utl::error FLW 221 "HANDOFF_CORNER must be slow or fast, not '$corner'"
}

# ----------------------------------------------------------------------
# Block, flat
# ----------------------------------------------------------------------

# The block is read here with its own list of views, the final stage's
# LVT, SLVT and RVT at one corner, and not with the model session's
# list, so that a view missing there shows as a port without arcs.
if {$side eq "block"} {
    set process [dict get {slow SS fast FF} $corner]
    set libraries [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}]
    foreach group {AO_RVT_%s_nldm_211120.lib.gz OA_RVT_%s_nldm_211120.lib.gz
                   SIMPLE_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz
                   SEQ_RVT_%s_nldm_220123.lib} {
        lappend libraries $lib_dir/asap7sc7p5t_[format $group $process]
    }

    require_file $base.odb
    require_file $base.spef
    read_db $base.odb
    foreach file $libraries {
        read_liberty $file
    }
    read_spef $base.spef

    # Wrapper for the model session, one instance with every signal port
    # wired through
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict lappend buses $name [list [string tolower [$bterm getIoType]] $bit]
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
        set direction [lindex $bits 0 0]
        set indices [lmap bit $bits {lindex $bit 1}]
        if {[lindex $indices 0] eq ""} {
            lappend declarations "  $direction $name;"
        } else {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
            lappend declarations "  $direction $range $name;"
        }
        lappend connections "    .$name\($name\)"
    }
    set stream [open $wrapper w]
    puts $stream "// Written by flow/model_check.tcl from $base.odb"
    puts $stream "module ${design_name}_wrapper ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $design_name block (\n[join $connections ,\n]\n  );"
    puts $stream "endmodule"
    close $stream
}

# ----------------------------------------------------------------------
# Model in the wrapper
# ----------------------------------------------------------------------

# The late library serves setup and the late clock-to-output, the early
# one hold and the early clock-to-output, as a top reads them
if {$side eq "model"} {
    set late_file  $::env(MODEL_FILE_LATE)
    set early_file $::env(MODEL_FILE_EARLY)
    require_file $late_file
    require_file $early_file
    require_file $wrapper
    require_file $base.lef
    read_lef $tech_lef
    read_lef $base.lef
    read_liberty -max $late_file
    read_liberty -min $early_file
    read_verilog $wrapper
    link_design ${design_name}_wrapper
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The model's own constraint file, read before the clocks propagate so
# that its port delays count from the clock edge. A port delay counted
# from a register's mean arrival could not be replaced below. Both sides
# then take 0 ps port delays and no uncertainty, which the model leaves
# out, so that each slack reads as the port's requirement or delay.
read_constraints
set_propagated_clock [all_clocks]

set ports   [get_ports {xb_req_* xb_rsp_* axi_* cmd_*}]
set inputs  [get_ports -quiet {xb_req_* xb_rsp_* axi_* cmd_*} -filter "direction == input"]
set outputs [get_ports -quiet {xb_req_* xb_rsp_* axi_* cmd_*} -filter "direction == output"]
if {![llength $inputs] || ![llength $outputs]} {
    utl::error FLW 223 "no interface inputs or outputs found"
}
set_input_delay  0 -clock gpu_clk $inputs
set_output_delay 0 -clock gpu_clk $outputs
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------
# Port requirements and delays
# ----------------------------------------------------------------------

# An input's setup is the period less its setup slack and its hold the
# negated hold slack. An output's late delay is the period less its
# setup slack and its early delay the hold slack.
set period [get_property [get_clocks gpu_clk] period]

proc port_value {port property kind period} {
    set slack [get_property $port $property]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} {
        return none
    }
    switch $kind {
        setup - late { return [format %.3f [expr {$period - $slack}]] }
        hold         { return [format %.3f [expr {-$slack}]] }
        early        { return [format %.3f $slack] }
    }
}

# Output loads in fF
set loads $::env(MODEL_CHECK_LOADS)
if {![llength $loads]} {
    utl::error FLW 225 "MODEL_CHECK_LOADS is empty"
}

# A block port that reaches no cell reads as 0 ps of slack
set unconnected {}
if {$side eq "block"} {
    foreach port $ports {
        set name [get_full_name $port]
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} {
            dict set unconnected $name 1
        }
    }
}

set spef [expr {$side eq "block" ? "$base.spef" : ""}]
set stream [open $table w]
puts $stream "# Written by flow/model_check.tcl, $side side, $corner corner"
puts $stream [join {port direction kind edge load value} \t]
foreach load $loads {
    set_port_load $load $outputs $spef

    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set kinds [expr {$direction eq "input" ? {setup max hold min} : {late max early min}}]
        set connected [expr {![dict exists $unconnected $name]}]
        foreach {kind bound} $kinds {
            foreach edge {rise fall} {
                set value none
                if {$connected} {
                    set value [port_value $port slack_${bound}_$edge $kind $period]
                }
                puts $stream [join [list $name $direction $kind $edge $load $value] \t]
            }
        }
    }
}
close $stream
utl::info FLW 224 "[llength $ports] ports of the $side at [llength $loads] load(s) written to $table"
