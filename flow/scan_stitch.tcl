# ======================================================================
# scan_stitch.tcl
# Orders scan flops into chains by placement
# ======================================================================

set block      [ord::get_db_block]
set gpu_chains 16
set ref_chain  16

# The helpers keep their state in namespace scan, because the flow may
# source this file from inside a procedure.
namespace eval scan {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable clock_cache
  array set clock_cache {}
  variable port_buffer BUFx2_ASAP7_75t_L
}

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

proc scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port and inversion count behind a clock net. Clock gates and
# buffers are passed through, and anything else on a clock is an error.
proc scan::clock_source {net} {
  variable clock_cache
  set inversions 0
  set walked {}
  while {1} {
    set name [$net getName]
    if {[info exists clock_cache($name)]} {
      lassign $clock_cache($name) port more
      set result [list $port [expr {$inversions + $more}]]
      break
    }
    lappend walked $name $inversions
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set result [list [[lindex $ports 0] getName] $inversions]
      break
    }
    set driver [scan::driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 111 "scan_stitch: clock net $name has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      ICG*    {set net [[[$driver getInst] findITerm CLK] getNet]}
      BUF*    -
      HB*     {set net [[[$driver getInst] findITerm A] getNet]}
      INV*    {set net [[[$driver getInst] findITerm A] getNet]; incr inversions}
      default {utl::error FLW 112 "scan_stitch: clock net $name is driven by a $master"}
    }
  }
  lassign $result port total
  foreach {name before} $walked {
    set clock_cache($name) [list $port [expr {$total - $before}]]
  }
  return $result
}

proc scan::is_register {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"}]
}

# A flop is a synchronizer's first stage when a register of another
# clock reaches its D input through a few gates.
proc scan::first_stage {inst clock} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [scan::driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[scan::is_register $source]} {
        set source_clock [lindex [scan::clock_source [[$source findITerm CLK] getNet]] 0]
        if {$source_clock ne $clock} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc scan::location {inst} {
  variable dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set groups [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan::clock_source [[$inst findITerm CLK] getNet]] clock inversions
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  dict lappend groups "$clock $edge" $inst
  if {[scan::first_stage $inst $clock]} {
    dict set first_stages [$inst getName] 1
  }
}

foreach key [dict keys $groups] {
  if {$key ni {"gpu_clk rise" "ref_clk rise"}} {
    utl::error FLW 113 "scan_stitch: [llength [dict get $groups $key]] scan flops on $key"
  }
}
foreach key {"gpu_clk rise" "ref_clk rise"} {
  if {![dict exists $groups $key]} {
    utl::error FLW 114 "scan_stitch: no scan flop on $key"
  }
}
utl::info FLW 115 "scan_stitch: [dict size $first_stages] synchronizer first stages"

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

proc scan::bounds {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [scan::location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Sorted by one coordinate and cut into groups of the given sizes
proc scan::split_by {insts axis sizes} {
  set keyed {}
  foreach inst $insts {
    lassign [scan::location $inst] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] [$inst getName] $inst]
  }
  set sorted [lsort -real -index 0 [lsort -index 1 $keyed]]
  set parts {}
  set start 0
  foreach size $sizes {
    set part {}
    foreach item [lrange $sorted $start [expr {$start + $size - 1}]] {
      lappend part [lindex $item 2]
    }
    lappend parts $part
    incr start $size
  }
  return $parts
}

# The grid whose cells are nearest square over the flops' own extent
set gpu_flops [dict get $groups "gpu_clk rise"]
lassign [scan::bounds $gpu_flops] x0 y0 x1 y1
set width  [expr {max($x1 - $x0, 1.0)}]
set height [expr {max($y1 - $y0, 1.0)}]
set best {}
foreach {columns rows} {16 1 8 2 4 4 2 8 1 16} {
  set skew [expr {abs(log(($width / $columns) / ($height / $rows)))}]
  if {$best eq "" || $skew < [lindex $best 0]} {
    set best [list $skew $columns $rows]
  }
}
lassign $best skew columns rows

# Equal chains, the first ones taking one flop more
set total [llength $gpu_flops]
set sizes {}
for {set chain 0} {$chain < $gpu_chains} {incr chain} {
  lappend sizes [expr {$total / $gpu_chains + ($chain < $total % $gpu_chains)}]
}

set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
  set sum 0
  foreach size [lrange $sizes [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]] {
    incr sum $size
  }
  lappend column_sizes $sum
}

set regions {}
set chain 0
foreach column_flops [scan::split_by $gpu_flops x $column_sizes] {
  set row_sizes [lrange $sizes $chain [expr {$chain + $rows - 1}]]
  foreach region [scan::split_by $column_flops y $row_sizes] {
    lappend regions $region
  }
  incr chain $rows
}
lappend regions [dict get $groups "ref_clk rise"]
utl::info FLW 116 "scan_stitch: $columns x $rows regions, $total gpu_clk flops"

# ----------------------------------------------------------------------
# Order within a region
# ----------------------------------------------------------------------

# Bands about as high as the flop pitch, walked back and forth
proc scan::serpentine {insts} {
  lassign [scan::bounds $insts] x0 y0 x1 y1
  set width  [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set bands  [expr {max(1, round(sqrt([llength $insts] * $height / $width)))}]
  set band_height [expr {$height / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [scan::location $inst] x y
    set band [expr {min($bands - 1, int(($y - $y0) / $band_height))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

proc scan::distance {inst point} {
  lassign [scan::location $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc scan::port_center {bterm} {
  variable dbu
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set tie_net [$block findNet scan_si_low]
if {$tie_net eq "NULL"} {
  utl::error FLW 117 "scan_stitch: no net scan_si_low, run scan_swap.tcl first"
}

proc scan::output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

# A port buffer beside the pin, for ports that buffer_ports left bare
proc scan::port_buffer {port name} {
  variable dbu
  variable port_buffer
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set inst   [odb::dbInst_create $block $master $name]
  set core   [$block getCoreArea]
  lassign [scan::port_center $port] x y
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan_out is tied low in the RTL. The tie cell, found through any port
# buffer, is removed and the port side is moved onto the last flop.
proc scan::connect_scan_out {port net} {
  set sink  $port
  set found [$port getNet]
  set inverters 0
  while {1} {
    set driver [scan::driver_of $found]
    if {$driver eq "NULL"} {
      utl::error FLW 118 "scan_stitch: [$port getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} break
    if {![regexp {^(BUF|HB|INV)} $master]} {
      utl::error FLW 119 "scan_stitch: [$port getName] is driven by a $master, not a tie cell"
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set sink  [$inst findITerm A]
    set found [$sink getNet]
  }

  $sink disconnect
  if {$sink eq $port} {
    set buffer [scan::port_buffer $port "[string map {[ _ ] {}} [$port getName]]_buffer"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $net
  }
  $sink connect $net
  if {[llength [$found getITerms]] == 1 && ![llength [$found getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $found
  }
  return $inverters
}

set out_dir $::env(RUN_DIR)
set file [open $out_dir/scan_chains.txt w]
puts $file "# chain clock edge length inversions scan_in scan_out x0 y0 x1 y1 (um)"
puts $file "# then its flops from scan_in to scan_out, named as in the Verilog netlist"

set chain 0
foreach region $regions {
  set clock [expr {$chain == $ref_chain ? "ref_clk" : "gpu_clk"}]
  set order [scan::serpentine $region]

  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 120 "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Start at the end nearer the scan_in pin
  if {[llength [$in_port getBPins]]} {
    set pin [scan::port_center $in_port]
    if {[scan::distance [lindex $order end] $pin] < [scan::distance [lindex $order 0] $pin]} {
      set order [lreverse $order]
    }
  }

  # A chain must not end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 121 "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Past a port buffer when buffer_ports has put one there
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer_output [[[lindex $loads 0] getInst] findITerm Y]
    set in_net [$buffer_output getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
      $buffer_output connect $in_net
    }
  } else {
    set buffer [scan::port_buffer $in_port "scan_in_${chain}_buffer"]
    [$buffer findITerm A] connect $in_net
    set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan::output_net $inst]
  }
  set inversions [expr {[llength $order] + [scan::connect_scan_out $out_port $previous]}]

  lassign [scan::bounds $order] x0 y0 x1 y1
  puts $file [format "chain %d %s rise %d %d scan_in\[%d\] scan_out\[%d\] %.3f %.3f %.3f %.3f" \
    $chain $clock [llength $order] $inversions $chain $chain $x0 $y0 $x1 $y1]
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
  incr chain
}
close $file

# ----------------------------------------------------------------------
# Remove the temporary tie
# ----------------------------------------------------------------------

set leftover [expr {[llength [$tie_net getITerms]] - 1}]
if {$leftover} {
  utl::error FLW 122 "scan_stitch: $leftover scan inputs are still tied low"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

set lengths {}
foreach region $regions {
  lappend lengths [llength $region]
}
utl::info FLW 123 "scan_stitch: chain lengths $lengths, list in $out_dir/scan_chains.txt"
