# ======================================================================
# handoff_sdc.tcl
# Stand-alone hand-off constraints and their timing figures
# ======================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/route_settings.tcl
source $flow_dir/handoff_common.tcl

# One thread, as in sign-off. With three, the session that times the
# source file, which asks for arrivals halfway through, gave two ref_clk
# endpoints of run 13 a slack 14 fs off sign-off's.
set_thread_count 1

set step        $::env(HANDOFF_SDC_STEP)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set database    $::env(HANDOFF_DATABASE)
set signoff_dir $::env(SIGNOFF_DIR)
set parasitics  $signoff_dir/parasitics/$corner.spef
set figures     $::env(HANDOFF_FIGURES)

if {$step ni {write time}} {
    utl::error FLW 230 "HANDOFF_SDC_STEP '$step' is neither write nor time"
}
if {$corner ni {SS TT FF}} {
    utl::error FLW 231 "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}

proc read_text {path} {
    require_file $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# ----------------------------------------------------------------------
# Source file structure
# ----------------------------------------------------------------------

# The source must have its banner, exactly one source line, the sign-off
# helper, and one at_mean_arrival pick per clock in a variable. Anything
# else that asks the helper would be left dangling in the copy.
if {$step eq "write"} {
    set source_file $::env(SDC_SOURCE)
    set output_file $::env(HANDOFF_SDC)
    set lines [split [string trimright [read_text $source_file] \n] \n]
    set helper /opt/signoff/sdc.tcl

    set banner_rule {^# =+$}
    if {![regexp $banner_rule [lindex $lines 0]] || ![regexp $banner_rule [lindex $lines 3]]
        || [lindex $lines 1] ne "# [file tail $source_file]"} {
        utl::error FLW 233 "$source_file does not begin with its ruled banner"
    }

    set source_lines {}
    set picks {}
    set pick_lines {}
    set pick_words {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
            lappend source_lines $number
            if {[string trim $line] ne "source $helper"} {
                utl::error FLW 234 "$source_file line $number: '$line' reads another file"
            }
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            if {[dict exists $picks $clock]} {
                utl::error FLW 235 "$source_file picks a register for $clock more than once"
            }
            dict set picks $clock $variable
            lappend pick_lines $number
            dict set pick_words $number [list $variable $clock]
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            utl::error FLW 236 "$source_file line $number: '$line' uses the helper in a way this copy cannot fix"
        }
    }
    if {[llength $source_lines] != 1} {
        utl::error FLW 237 "$source_file has [llength $source_lines] source lines, not one"
    }
    if {[llength $pick_lines] == 0 || [lindex $source_lines 0] > [lindex $pick_lines 0]} {
        utl::error FLW 238 "$source_file picks no register after sourcing $helper"
    }
}

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

# The flow has no typical set, so TT takes the slow set's cells
#                     views
set views [dict create \
    SS                $liberty_files \
    TT                [string map {_SS_ _TT_} $liberty_files] \
    FF                $fast_liberty_files]
set corner_views [with_rvt_twins [dict get $views $corner]]

# Sign-off reads its own copies of the SEQ views, in which the clock
# gates' first CLK to GCLK fall arc has no when condition. The copies
# are read wherever sign-off keeps one. With the kit's views, scan_en at
# 1 makes that condition true, which turns off the gates' unconditional
# arc and with it the rising clock behind every gate: on run 13 each
# scan shift pick then differed from sign-off's.
foreach file $corner_views {
    set copy $signoff_dir/liberty$file
    if {[file exists $copy]} {
        utl::info FLW 249 "sign-off's copy of [file tail $file]"
        set file $copy
    }
    require_file $file
    read_liberty $file
}
require_file $database
read_db $database
require_file $parasitics
read_spef $parasitics

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Sign-off's settings after its constraints. A constraint file that asks
# for an arrival leaves reduced net models behind, so the parasitics are
# read again before timing, as sign-off does.
proc time_as_signoff {} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $::parasitics
}

proc nanoseconds {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Worst slack, constrained endpoints and every endpoint's slack by side,
# then the unconstrained endpoints
proc write_figures {path constraints} {
    set stream [open $path w]
    puts $stream "constraints\t$constraints"
    # The path ends are read before any other timing query, which would
    # free them.
    foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000]
        puts $stream "endpoints\t$side\t[llength $ends]"
        foreach end $ends {
            set clock [$end target_clk]
            set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
            puts $stream "slack\t$side\t[$end check_role]\t$clock\t[get_full_name [$end pin]]\t[nanoseconds [$end slack]]"
        }
        puts $stream "worst\t$side\t[nanoseconds [sta::worst_slack_cmd $side]]"
    }
    set unconstrained 0
    foreach fault [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        if {![regexp {unconstrained endpoint} [lindex $fault 0]]} {
            utl::error FLW 239 "unexpected check_setup fault: [lindex $fault 0]"
        }
        incr unconstrained [llength [lrange $fault 1 end]]
    }
    puts $stream "unconstrained\t$unconstrained"
    close $stream
    utl::info FLW 240 "setup [nanoseconds [sta::worst_slack_cmd max]] ns,\
        hold [nanoseconds [sta::worst_slack_cmd min]] ns, $unconstrained unconstrained"
}

# ----------------------------------------------------------------------
# Register picks
# ----------------------------------------------------------------------

if {$step eq "write"} {
    set ::clock_tree_built 1
    uplevel #0 [list source $source_file]

    set names [lmap clock [all_clocks] {get_name $clock}]
    if {[lsort $names] ne [lsort [dict keys $picks]]} {
        utl::error FLW 241 "clocks $names, but $source_file picks for [dict keys $picks]"
    }
    set registers {}
    dict for {clock variable} $picks {
        set words [set ::$variable]
        if {[llength $words] != 4 || [lrange $words 0 2] ne [list -clock $clock -reference_pin]} {
            utl::error FLW 242 "at_mean_arrival $clock gave '$words', not a reference pin"
        }
        dict set registers $clock [get_full_name [lindex $words 3]]
        utl::info FLW 243 "$mode $corner $clock: [dict get $registers $clock]"
    }

    # Cross-check with sign-off's own session
    set effective $signoff_dir/timing/$mode/$corner/effective.sdc
    set used {}
    foreach {- clock pin} [regexp -all -inline -line -- \
            {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $effective]] {
        dict set used $clock $pin 1
    }
    dict for {clock pin} $registers {
        set signoff_pins [expr {[dict exists $used $clock] ? [dict keys [dict get $used $clock]] : {}}]
        if {$signoff_pins ne [list $pin]} {
            utl::error FLW 244 "$clock counts from $pin here but from '$signoff_pins' in $effective"
        }
    }
    utl::info FLW 245 "picks match $effective"

    # ------------------------------------------------------------------
    # Stand-alone copy
    # ------------------------------------------------------------------

    set output_name [file tail $output_file]
    set corner_name [string tolower $corner]
    set digest [lindex [exec sha256sum $database] 0]
    set mode_name [dict get {func "functional mode" scan_shift "scan shift mode"} $mode]

    set text {}
    lappend text \
        [lindex $lines 0] \
        "# $output_name" \
        "# Hand-off constraints of oilbird_rsv, $mode_name, $corner" \
        [lindex $lines 3] \
        "" \
        "# Generated by flow/handoff_sdc.tcl from $source_file. The reference" \
        "# registers were picked at $corner on the database" \
        "#   $database (sha256 $digest)" \
        "# with the sign-off parasitics" \
        "#   $parasitics"
    set number 4
    foreach line [lrange $lines 4 end] {
        incr number
        if {$number in $source_lines} {
            lappend text \
                "# The port budgets count from a register on the built tree, so the" \
                "# clocks are propagated." \
                "set_propagated_clock \[all_clocks\]" \
                ""
        } elseif {$number in $pick_lines} {
            lassign [dict get $pick_words $number] variable clock
            if {$number == [lindex $pick_lines 0]} {
                lappend text "# Registers nearest each clock's mean arrival at $corner on this database"
            }
            lappend text "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $registers $clock]}\]\]"
        } else {
            lappend text [string map [list "\"[file tail $source_file]: " "\"$output_name: "] $line]
        }
    }

    foreach line $text {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(source|read_sdc|include)\s|at_mean_arrival|clock_arrival|/opt/signoff} $line]} {
            utl::error FLW 246 "the copy still depends on the helper: '$line'"
        }
    }
    file mkdir [file dirname $output_file]
    set stream [open $output_file.new w]
    puts $stream [join $text \n]
    close $stream
    file rename -force $output_file.new $output_file
    utl::info FLW 247 "wrote $output_file"

    time_as_signoff
    write_figures $figures $source_file
}

# ----------------------------------------------------------------------
# Timing of a stand-alone copy
# ----------------------------------------------------------------------

# No helper is loaded, so a copy that still needed one fails here.
if {$step eq "time"} {
    set ::env(FLOW_SDC) $::env(HANDOFF_SDC)
    read_constraints
    if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
        utl::error FLW 248 "$::env(HANDOFF_SDC) loaded the sign-off helper"
    }
    time_as_signoff
    write_figures $figures $::env(HANDOFF_SDC)
}
