# ======================================================================
# floorplan.tcl
# Outline, macros, pins and taps of oilbird_rsv
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
    }
}

# The core is sized for the scan netlist, which does not exist until scan_swap has run
set planned_cell_area [expr {$cell_area * (1.0 + $scan_allowance)}]
set core_area   [expr {$macro_area + $planned_cell_area / $target_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]

set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin \
                     [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
    -site $site_name

source $platform_dir/openRoad/make_tracks.tcl
apply_settings

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set staging    {}
set bitmaps    {}
set tile_lists {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master_name eq $staging_macro && [string match $bitmap_pattern $name]} {
        lappend bitmaps $inst
    } elseif {$master_name eq $staging_macro && [string match $staging_pattern $name]} {
        lappend staging $inst
    } elseif {$master_name eq $tile_list_macro} {
        lappend tile_lists $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 20 "macro $name ($master_name) has no place in the floorplan"
    }
}
if {[llength $staging] != 4 || [llength $bitmaps] != 2 || [llength $tile_lists] != 8} {
    utl::error FLW 21 "found [llength $staging] staging, [llength $bitmaps] bitmap and\
        [llength $tile_lists] tile-list macros, expected 4, 2 and 8"
}

proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# place_macro stops the stage on an overlap or on a macro outside the core
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Three facing pairs flush north and east, west to east: staging bank 0, bank 1, bitmaps
set staging    [by_name $staging]
set pairs      [list [lrange $staging 0 1] [lrange $staging 2 3] [by_name $bitmaps]]
set ram_master [[lindex $staging 0] getMaster]
set ram_width  [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set pair_width [expr {2 * $ram_width + $channel_width}]
set ram_y      [snap_down [expr {$core_top - $ram_height}] $macro_y_grid]

set channels {}
foreach pair $pairs index {0 1 2} {
    set east_edge [expr {$core_right - (2 - $index) * $pair_width}]
    set west_x    [expr {$east_edge - $pair_width}]
    set east_x    [expr {$east_edge - $ram_width}]
    place_at [lindex $pair 0] $west_x $ram_y MY
    place_at [lindex $pair 1] $east_x $ram_y R0
    lappend channels [list [expr {$west_x + $ram_width}] $east_x]
}

# Tile lists as a column flush west and north, pins facing east
set list_master [[lindex $tile_lists 0] getMaster]
set list_height [microns [$list_master getHeight]]
set list_y      [snap_down [expr {$core_top - $list_height}] $macro_y_grid]
# A gap between the lists, since an abutting macro's obstruction breaks
# M4 spacing to the wire on the read data pin beside it
foreach inst [by_name $tile_lists] {
    place_at $inst $core_left $list_y MY
    set list_y [expr {$list_y - $list_height - $list_gap}]
}
set column_bottom [expr {$list_y + $list_height + $list_gap}]

# ----------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Halos as hard blockages too, which global placement honours better than cut rows
foreach inst [concat {*}$pairs $tile_lists] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Logic crowding a channel mouth overflows global routing there
if {$channel_mouth_depth > 0} {
    foreach channel $channels {
        lassign $channel left right
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$ram_y - $channel_mouth_depth}]] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$ram_y + $channel_mouth_depth}]]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc expand_range {text} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> base first last]} {
        return [list $text]
    }
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
    }
    return $names
}

proc port_bits {pattern} {
    set named {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend named [list $bit $name]
    }
    set names {}
    foreach pair [lsort -integer -index 0 $named] {
        lappend names [lindex $pair 1]
    }
    return $names
}

set south_pins {}
set order_file [file join $flow_dir pins south_order.txt]
set stream [open $order_file]
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend south_pins {*}[expand_range [lindex $line 0]]
    }
}
close $stream

# West pins, north to south, start just below the tile-list column
set west_pins {}
foreach pattern {cmd_valid cmd_ready cmd_data* gpu_clk gpu_rst_n ref_clk ref_rst_n
                 test_mode scan_en scan_in* scan_out*} {
    lappend west_pins {*}[port_bits $pattern]
}

set placed [lsort [concat $south_pins $west_pins]]
set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
set ports [lsort $ports]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    utl::error FLW 30 "a pin is listed twice in the pin order"
}
if {$placed ne $ports} {
    set missing {}
    foreach port $ports {
        if {[lsearch -exact -sorted $placed $port] < 0} {
            lappend missing $port
        }
    }
    set extra {}
    foreach name $placed {
        if {[lsearch -exact -sorted $ports $name] < 0} {
            lappend extra $name
        }
    }
    utl::error FLW 31 "pin order and ports differ: unplaced [lrange $missing 0 9], unknown [lrange $extra 0 9]"
}

set south_layer  [$tech findLayer $south_pin_layer]
set south_track  [microns [$south_layer getPitchX]]
set south_offset [microns [$south_layer getOffsetX]]
set south_span   [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set south_x      [expr {($die_width - $south_span) / 2}]
set south_x      [expr {round(($south_x - $south_offset) / $south_track) * $south_track + $south_offset}]
set pin_width    [microns [$south_layer getWidth]]
foreach name $south_pins {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $south_x 0] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set south_x [expr {$south_x + $south_pin_pitch}]
}

set west_layer  [$tech findLayer $west_pin_layer]
set west_track  [microns [$west_layer getPitchY]]
set west_offset [microns [$west_layer getOffsetY]]
set west_y      [expr {$column_bottom - $macro_halo - $west_pin_pitch}]
set west_y      [expr {floor(($west_y - $west_offset) / $west_track) * $west_track + $west_offset}]
set pin_width   [microns [$west_layer getWidth]]
foreach name $west_pins {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $west_y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set west_y [expr {$west_y - $west_pin_pitch}]
}
if {$west_y < $core_bottom} {
    utl::error FLW 32 "west pins run below the core"
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}

# New tie cells sit beside their loads, inside macro halos too, until global placement
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

if {[file exists $flow_dir/scan_swap.tcl]} {
    source $flow_dir/scan_swap.tcl
} else {
    utl::warn FLW 40 "flow/scan_swap.tcl is missing, so the flops stay without scan"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set scan_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set scan_cell_area [expr {$scan_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]

set report [open $report_dir/2_floorplan.txt w]
puts $report [format "%-28s %10.2f x %.2f um" "die"  $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "cell area, synthesis" $cell_area]
puts $report [format "%-28s %10.1f um2" "cell area, planned" $planned_cell_area]
puts $report [format "%-28s %10.1f um2" "cell area, after scan swap" $scan_cell_area]
puts $report [format "%-28s %10d" "flops before swap" $flop_count]
puts $report [format "%-28s %10.1f %%" "utilization, planned" [expr {100 * $planned_cell_area / $free_area}]]
puts $report [format "%-28s %10.1f %%" "utilization, now" [expr {100 * $scan_cell_area / $free_area}]]
puts $report [format "%-28s %10.2f um" "south band" [expr {$ram_y - $core_bottom}]]
puts $report [format "%-28s %10.2f um" "west region width" [expr {[lindex $channels 0 0] - $ram_width - $core_left}]]
close $report
puts [exec cat $report_dir/2_floorplan.txt]

write_checkpoint 2_floorplan
