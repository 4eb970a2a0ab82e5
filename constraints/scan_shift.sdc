# ======================================================================
# scan_shift.sdc
# Sign-off constraints of oilbird_rsv, scan shift mode
# ======================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Port names
# ----------------------------------------------------------------------

set clock_ports    {gpu_clk ref_clk}
set reset_ports    {gpu_rst_n ref_rst_n}
set command_in     {cmd_valid cmd_data}
set command_out    {cmd_ready}
set crossbar_in    {xb_req_ready xb_rsp_valid xb_rsp_data xb_rsp_last}
set crossbar_out   {xb_req_valid xb_req_core xb_req_tile_x xb_req_tile_y xb_rsp_ready}
set axi_in         {axi_awready axi_wready axi_bvalid axi_bid axi_bresp}
set axi_out        {axi_awvalid axi_awid axi_awaddr axi_awlen axi_awsize
                    axi_awburst axi_awcache axi_awprot axi_awqos
                    axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready}
set test_in        {scan_en test_mode}
set gpu_scan_in    {}
set gpu_scan_out   {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend gpu_scan_in  "scan_in\[$chain\]"
  lappend gpu_scan_out "scan_out\[$chain\]"
}
set ref_scan_in    {scan_in[16]}
set ref_scan_out   {scan_out[16]}

# A name that matches nothing must stop the run, not just warn.
foreach name [concat $clock_ports $reset_ports $command_in $command_out \
                $crossbar_in $crossbar_out $axi_in $axi_out $test_in \
                $gpu_scan_in $gpu_scan_out $ref_scan_in $ref_scan_out] {
  if {![llength [get_ports -quiet $name]]} {
    error "scan_shift.sdc: no port matches $name"
  }
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode holds the shift enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode bypasses the reset synchronizers, so the reset pins reach the
# registers directly.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_edge [at_mean_arrival gpu_clk]
set ref_edge [at_mean_arrival ref_clk]

# ----------------------------------------------------------------------
# gpu_clk: crossbar request and ingress
# ----------------------------------------------------------------------

set_input_delay  {*}$gpu_edge -min 0    [get_ports $crossbar_in]
set_input_delay  {*}$gpu_edge -max 2000 [get_ports $crossbar_in]
set_output_delay {*}$gpu_edge -min 0    [get_ports $crossbar_out]
set_output_delay {*}$gpu_edge -max 2000 [get_ports $crossbar_out]

# ----------------------------------------------------------------------
# gpu_clk: AXI4 write master
# ----------------------------------------------------------------------

set_input_delay  {*}$gpu_edge -min 0    [get_ports $axi_in]
set_input_delay  {*}$gpu_edge -max 2000 [get_ports $axi_in]
set_output_delay {*}$gpu_edge -min 0    [get_ports $axi_out]
set_output_delay {*}$gpu_edge -max 2000 [get_ports $axi_out]

# ----------------------------------------------------------------------
# gpu_clk: command link
# ----------------------------------------------------------------------

set_input_delay  {*}$gpu_edge -min 0    [get_ports $command_in]
set_input_delay  {*}$gpu_edge -max 2000 [get_ports $command_in]
set_output_delay {*}$gpu_edge -min 0    [get_ports $command_out]
set_output_delay {*}$gpu_edge -max 2000 [get_ports $command_out]

# ----------------------------------------------------------------------
# gpu_clk: test ports
# ----------------------------------------------------------------------

set_input_delay  {*}$gpu_edge -min 0    [get_ports [concat $test_in $gpu_scan_in]]
set_input_delay  {*}$gpu_edge -max 2000 [get_ports [concat $test_in $gpu_scan_in]]
set_output_delay {*}$gpu_edge -min 0    [get_ports $gpu_scan_out]
set_output_delay {*}$gpu_edge -max 2000 [get_ports $gpu_scan_out]

# ----------------------------------------------------------------------
# ref_clk: scan chain 16
# ----------------------------------------------------------------------

set_input_delay  {*}$ref_edge -min 0    [get_ports $ref_scan_in]
set_input_delay  {*}$ref_edge -max 2000 [get_ports $ref_scan_in]
set_output_delay {*}$ref_edge -min 0    [get_ports $ref_scan_out]
set_output_delay {*}$ref_edge -max 2000 [get_ports $ref_scan_out]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# The resets are asynchronous, so they count from the clock source and
# not from the registers' mean arrival. The bound below then covers the
# whole path inside the block, the port gating of ready and valid too.
set_input_delay -clock gpu_clk 0 [get_ports gpu_rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]

# With the synchronizers bypassed, a reset reaches every register and the
# ready outputs directly. Those paths are bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {gpu_rst_n ref_rst_n}]

# The resets are held still while the chains shift, so no hold check.
set_false_path -hold -from [get_ports {gpu_rst_n ref_rst_n}]

# ----------------------------------------------------------------------
# Timestamp crossing, ref_clk to gpu_clk
# ----------------------------------------------------------------------

# The Gray count and its valid flag are the only ref_clk to gpu_clk paths.
# They keep the functional bound of 943 ps, so that the same netlist meets
# both modes.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks gpu_clk]

# The capture side synchronizes both, so the crossing has no hold check.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks gpu_clk]
