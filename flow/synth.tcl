# ======================================================================
# synth.tcl
# Yosys synthesis of oilbird_rsv for ASAP7
# ======================================================================

yosys -import

set started [clock seconds]
set root    [file normalize [file join [file dirname [info script]] ..]]
set top     oilbird_rsv

if {![info exists ::env(SYNTH_OUT)]} {
  error "synth.tcl: set SYNTH_OUT to the output folder"
}
set out [file normalize $::env(SYNTH_OUT)]
file mkdir $out/lib

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
# Logic may map to SLVT beside LVT. Flops, the clock gate and ties stay LVT.
set vts      [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT SLVT"}]

# The kit ships its combinational views gzipped, so unzip them per run.
set logic_libs {}
foreach vt $vts {
  foreach group {SIMPLE AO OA INVBUF} {
    set zipped [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    if {[llength $zipped] != 1} {
      error "synth.tcl: expected one $group $vt SS view, found [llength $zipped]"
    }
    set lib $out/lib/[file rootname [file tail $zipped]]
    exec gzip -dc $zipped > $lib
    lappend logic_libs $lib
  }
}

set flop_lib  $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros    {fakeram_256x128 fakeram7_64x28}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $nldm/$macro.lib
}

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Cells kept out of mapping
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFHQNx3*
  DFFLQNx3*
  DHL*
  DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}

# ----------------------------------------------------------------------
# Read RTL
# ----------------------------------------------------------------------

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$root/rtl"}]
set lanes   [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set sources [lsort [glob $rtl_dir/*.sv]]

# The clock gate and the macros stay boxes here and are bound to kit
# cells below, so their behavioural models are never synthesized.
read_slang --ignore-assertions --keep-hierarchy \
  --top $top -G LANES=$lanes \
  --blackboxed-module clock_gate \
  --blackboxed-module fakeram_256x128 \
  --blackboxed-module fakeram7_64x28 \
  {*}$sources

hierarchy -check -top $top

# Memories become registers word by word, and state machines keep their
# encoding, so that every flop is named after its RTL bit. A widened
# memory or a recoded state register gives names that pair with other
# bits when the netlist is compared with the RTL.
yosys proc
yosys memory -nowiden

# ----------------------------------------------------------------------
# Generic synthesis, one module a unit
# ----------------------------------------------------------------------

# Units keep their own module until the cell count is taken. Everything
# else, the wrappers included, is flattened into its parent.
set units {
  command_decoder
  tile_list
  store_scheduler
  ingress_buffer
  resolve_lane
  tile_crc
  block_compressor
  beat_packer
  staging_buffer
  axi_write_master
  write_tracker
  timestamp_counter
  timestamp_capture
}
foreach module [tee -q -s result.string select -list-mod =*] {
  if {[lindex [split $module \$] 0] in $units} {
    rtlil::set_attr -mod -uint $module keep_hierarchy 1
  }
}

# Kogge-Stone carry chains instead of ripple, and no full-adder cells.
synth -top $top -flatten -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

opt -purge

# Register names follow the RTL so that equivalence can pair them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------

techmap -map $root/flow/cells/clock_gate_icg.v

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

# Delay-oriented mapping, then sizing against the driver and load above
abc {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

opt_clean -purge

# ----------------------------------------------------------------------
# Hierarchical count
# ----------------------------------------------------------------------

# stat -top aborts on this design (std::out_of_range), so the per-unit
# totals come from the JSON instead.
tee -q -o $out/$top.hier_stat.txt stat {*}$stat_args
write_json $out/$top.hier.json

# ----------------------------------------------------------------------
# Flatten and write
# ----------------------------------------------------------------------

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets

# Constants get one tie cell a bit. Only true feedthroughs keep a buffer.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -q -o $out/$top.synth_check.txt check -mapped
check -assert -mapped

tee -q -o $out/$top.synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out/$top.synth.v

puts "synth.tcl: LANES=$lanes VT=$vts in [expr {[clock seconds] - $started}] s"
