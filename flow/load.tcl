# ======================================================================
# load.tcl
# Opens a stage with SS timing views and checks
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set run_dir     $::env(RUN_DIR)
set report_dir  $run_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set messages [utl::teeStringEnd]

    # STA only warns on a pattern that matches nothing
    set misses [regexp -all -inline -line {.*STA-0(?:349|35[0-9]|36[0-9]|37[0-9]|473)\].*} $messages]
    if {[llength $misses]} {
        utl::error FLW 1 "[llength $misses] constraint(s) match nothing:\n[join $misses \n]"
    }
}

proc apply_settings {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
    set_dont_use $::dont_use_cells
}

proc open_checkpoint {name} {
    read_db $::run_dir/$name.odb
    read_libraries
    read_constraints
    apply_settings
}

proc write_checkpoint {name} {
    write_db $::run_dir/$name.odb
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 20} {
                    puts "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 2 "$open supply pins are not on a supply net"
    }
}

proc check_endpoints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        utl::error FLW 3 "unconstrained endpoints or other timing setup faults, see above"
    }
}
