# ======================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Group count
# ----------------------------------------------------------------------

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set logic_area [expr {$logic_area + [master_area $master]}]
}

set group_area [expr {[master_area [$db findMaster $spare_tie]] + \
    $spare_flops * [master_area [$db findMaster $spare_flop]]}]
foreach {cell count} $spare_group {
    set group_area [expr {$group_area + $count * [master_area [$db findMaster $cell]]}]
}
set group_total [expr {max(1, round($spare_fraction * $logic_area / $group_area))}]

# ----------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# A group is about 3 um wide and two rows high, so its site keeps that far from every halo
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 3.0}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 1.0}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 3.0}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 1.0}]]
}

proc site_is_free {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 0
        }
    }
    return 1
}

# Centre of each dense unit, found by instance name
set dense_centres {}
foreach pattern $spare_dense_units {
    set x_sum 0.0
    set y_sum 0.0
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set x_sum [expr {$x_sum + [ord::dbu_to_microns $x]}]
        set y_sum [expr {$y_sum + [ord::dbu_to_microns $y]}]
        incr found
    }
    if {$found == 0} {
        utl::warn FLW 60 "no instance matches $pattern, so its spares go on the grid"
        continue
    }
    lappend dense_centres [list [string trim $pattern .*] [expr {$x_sum / $found}] [expr {$y_sum / $found}]]
}

set dense_total 0
if {[llength $dense_centres]} {
    set dense_total [expr {round($spare_dense_share * $group_total)}]
}
set grid_total [expr {$group_total - $dense_total}]

# Even grid over the outline, rows and columns in its aspect ratio
set sites {}
set columns [expr {int(ceil(sqrt($grid_total * $core_width / $core_height)))}]
set rows    [expr {int(ceil(double($grid_total) / $columns))}]
while {[llength $sites] < $grid_total} {
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
            set y [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]
            if {[site_is_free $x $y]} {
                lappend sites [list grid $x $y]
            }
        }
    }
    incr rows
}

# Dense groups on a small ring around each unit centre
if {[llength $dense_centres]} {
    set dense_per_unit [expr {($group_total - [llength $sites]) / [llength $dense_centres]}]
}
foreach centre $dense_centres {
    lassign $centre unit centre_x centre_y
    set placed 0
    set radius 6.0
    while {$placed < $dense_per_unit && $radius < $core_width} {
        set steps [expr {int(2 * 3.14159 * $radius / 6.0)}]
        for {set step 0} {$step < $steps && $placed < $dense_per_unit} {incr step} {
            set angle [expr {2 * 3.14159 * $step / $steps}]
            set x [expr {$centre_x + $radius * cos($angle)}]
            set y [expr {$centre_y + $radius * sin($angle)}]
            if {$x < $core_left + 2 || $x > $core_left + $core_width - 6 ||
                $y < $core_bottom + 1 || $y > $core_bottom + $core_height - 1} continue
            if {![site_is_free $x $y]} continue
            lappend sites [list $unit $x $y]
            incr placed
        }
        set radius [expr {$radius + 6.0}]
    }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

proc driven_net {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set enable_net [driven_net $scan_enable_port]

proc add_spare {name master_name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set spare_report [open $report_dir/spares.txt w]
puts $spare_report [format "%-6s %-16s %8s %8s  %s" group region x y cells]

set row_step [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set logic_spares {}
set group 0
foreach site $sites {
    lassign $site region x y
    set prefix [format "spare_%03d" $group]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_step) * $row_step}]
    set cursor $x

    set tie [add_spare ${prefix}_tielo $spare_tie $cursor $y]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    connect $tie L $tie_net
    set cursor [expr {$cursor + [ord::dbu_to_microns [[$tie getMaster] getWidth]]}]
    set names [list [$tie getName]]
    lappend logic_spares $tie

    foreach {cell count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set kind [string tolower [regsub {x[0-9]+$} [lindex [split $cell _] 0] {}]]
            set inst [add_spare ${prefix}_${kind}_$index $cell $cursor $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set cursor [expr {$cursor + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
            lappend names [$inst getName]
            lappend logic_spares $inst
        }
    }

    # Spare flops stay free of dont_touch, which would stop the clock tree builder
    set flop_y [expr {$y + $row_step}]
    set cursor $x
    for {set index 0} {$index < $spare_flops} {incr index} {
        set flop [add_spare ${prefix}_flop_$index $spare_flop $cursor $flop_y]
        connect $flop CLK $clock_net
        connect $flop SE  $enable_net
        connect $flop D   $tie_net
        connect $flop SI  $tie_net
        set cursor [expr {$cursor + [ord::dbu_to_microns [[$flop getMaster] getWidth]]}]
        lappend names [$flop getName]
    }

    puts $spare_report [format "%-6d %-16s %8.2f %8.2f  %s" $group $region $x $y $names]
    incr group
}
close $spare_report

# Supplies first, since a dont_touch instance takes no new connection
global_connect
foreach inst $logic_spares {
    $inst setDoNotTouch 1
}

utl::info FLW 61 "placed $group spare groups of [format %.2f $group_area] um2\
    ([format %.1f [expr {100.0 * $group * $group_area / $logic_area}]]% of cell area)"
