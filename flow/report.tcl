# ======================================================================
# report.tcl
# Timing, area and density after placement
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
open_checkpoint $stage
estimate_parasitics -placement

set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/${stage}_paths.txt

# Unit of a cell, taken from its hierarchical name
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    set unit [lindex [split $name ./] 0]
    return [expr {$unit eq $name ? "top" : $unit}]
}

set path_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend path_rows [list [get_property $path slack] [expr {max(0, [llength $cells] - 1)}] \
        [unit_of $start] [unit_of $end] $start $end]
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

# ----------------------------------------------------------------------
# Density map
# ----------------------------------------------------------------------

# Bins of about 10 um, cell area over row area in each
set bin_size    10.0
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $bin_size))}]
set rows    [expr {int(ceil([microns [$core dy]] / $bin_size))}]
set bin_width  [expr {[microns [$core dx]] / $columns}]
set bin_height [expr {[microns [$core dy]] / $rows}]

proc add_box {array_name left bottom right top} {
    upvar 1 $array_name bins
    upvar 1 columns columns rows rows bin_width bin_width bin_height bin_height
    upvar 1 core_left core_left core_bottom core_bottom
    set first_column [expr {max(0, int(($left - $core_left) / $bin_width))}]
    set last_column  [expr {min($columns - 1, int(($right - $core_left) / $bin_width))}]
    set first_row    [expr {max(0, int(($bottom - $core_bottom) / $bin_height))}]
    set last_row     [expr {min($rows - 1, int(($top - $core_bottom) / $bin_height))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set x0 [expr {$core_left + $column * $bin_width}]
        set dx [expr {min($right, $x0 + $bin_width) - max($left, $x0)}]
        if {$dx <= 0} continue
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set y0 [expr {$core_bottom + $row * $bin_height}]
            set dy [expr {min($top, $y0 + $bin_height) - max($bottom, $y0)}]
            if {$dy <= 0} continue
            set bins($column,$row) [expr {$bins($column,$row) + $dx * $dy}]
        }
    }
}

for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set row_area($column,$row) 0.0
        set used_area($column,$row) 0.0
    }
}
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    add_box row_area [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    add_box used_area [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set density_file [open $report_dir/${stage}_density.csv w]
puts $density_file "column,row,x_um,y_um,row_area_um2,cell_area_um2,density"
set density_map {}
set peak 0.0
set crowded 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6.1f |" [expr {$core_bottom + ($row + 0.5) * $bin_height}]]
    for {set column 0} {$column < $columns} {incr column} {
        set available $row_area($column,$row)
        if {$available < 0.2 * $bin_width * $bin_height} {
            append line "   ."
            continue
        }
        set density [expr {$used_area($column,$row) / $available}]
        set peak [expr {max($peak, $density)}]
        if {$density > 0.60} {
            incr crowded
        }
        append line [format " %3d" [expr {round(100 * $density)}]]
        puts $density_file [format "%d,%d,%.1f,%.1f,%.2f,%.2f,%.3f" $column $row \
            [expr {$core_left + ($column + 0.5) * $bin_width}] [expr {$core_bottom + ($row + 0.5) * $bin_height}] \
            $available $used_area($column,$row) $density]
    }
    lappend density_map $line
}
close $density_file

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary "Placement summary of $design_name at SS ($stage)"
puts $summary ""
puts $summary [format "%-30s %12s ps" "worst setup slack"    [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "%-30s %12s ps" "total negative slack" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $summary [format "%-30s %12d"    "setup violations"     [sta::endpoint_violation_count max]]
puts $summary [format "%-30s %12d"    "standard cells"       $cell_count]
puts $summary [format "%-30s %12.1f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
puts $summary [format "%-30s %12.1f um2" "cell area"          $cell_area]
puts $summary [format "%-30s %12.1f um2" "tap area"           $tap_area]
puts $summary [format "%-30s %12.1f um2" "macro area"         $macro_area]
puts $summary [format "%-30s %12.1f um2" "core area"          $core_area]
puts $summary [format "%-30s %12.1f %%"  "utilization"        [expr {100 * ($cell_area + $tap_area) / $free_area}]]
puts $summary [format "%-30s %12.1f %%"  "peak bin density"   [expr {100 * $peak}]]
puts $summary [format "%-30s %12d"       "bins over 60 %"     $crowded]
puts $summary ""
puts $summary "Ten worst endpoints (slack in ps, depth in cells after the launch point)"
puts $summary ""
puts $summary [format "%8s %6s  %-24s %-24s %s" slack depth "start unit" "end unit" "start -> end"]
foreach row [lrange [lsort -real -index 0 $path_rows] 0 9] {
    lassign $row slack depth start_unit end_unit start end
    puts $summary [format "%8.1f %6d  %-24s %-24s %s -> %s" $slack $depth $start_unit $end_unit $start $end]
}
puts $summary ""
puts $summary "Cell density in percent of row area, $columns x $rows bins of [format %.1f $bin_width] x [format %.1f $bin_height] um, north at the top"
puts $summary ""
puts $summary [join $density_map \n]
close $summary

puts [exec cat $report_dir/${stage}_summary.txt]
