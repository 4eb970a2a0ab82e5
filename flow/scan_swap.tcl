# ======================================================================
# scan_swap.tcl
# Replaces plain flops with scan flops of the same drive
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 101 "scan_swap: no net on port scan_en"
}
set enable_net [$enable_port getNet]

# ----------------------------------------------------------------------
# Temporary scan input
# ----------------------------------------------------------------------

# Every SI waits on one tie-low net until scan_stitch.tcl orders the
# chains after global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_cell   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_low]
[$tie_cell findITerm L] connect $tie_net

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # The reset synchronizers' asynchronous-clear flops have no scan twin
  # and stay out of the chains.
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }

  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 102 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 103 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # swapMaster refuses masters with more pins, so the flop is rebuilt
  # under its own name and placement.
  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets     [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status

  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect $tie_net
  incr swapped
}

if {!$swapped} {
  utl::error FLW 105 "scan_swap: no DFFHQN flop found"
}
utl::info FLW 106 "scan_swap: $swapped flops swapped, $kept asynchronous-clear flops kept"
