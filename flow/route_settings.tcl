# ======================================================================
# route_settings.tcl
# Flow settings from the clock tree on
# ======================================================================

# ----------------------------------------------------------------------
# Fast corner
# ----------------------------------------------------------------------

# FF, 0.77 V, 0 C, for hold from the clock tree on
set fast_liberty_files {}
foreach vt {LVT SLVT} {
    lappend fast_liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_liberty_files \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x28.lib

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_cluster_size     20
set cts_cluster_diameter 40
set sram_clock_pin       clk
set sram_clock_lead      60
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set sram_buffer_offset   3.0
set tap_buffer_delay     66
set tap_wire_delay       0.5
set tap_tries            6
set tap_tolerance        12
set setup_margin_cts     0.0
set hold_margin          5
set clock_sink_reach     60.0
set clock_sink_buffer    BUFx4_ASAP7_75t_L
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair leaves this much setup slack on the paths it delays, so
# that a D pin shared with a setup-critical path gets no delay cell
set hold_setup_margin    10.0

# A scan hop between leaves may capture this much after it launches (FF)
set scan_order_window    5.0

# SRAM taps: each tap buffer is fed by a repeater chain from the nearest
# pin of its tree net, one repeater every tap_segment um, so that the
# tree net itself carries no long wire (run 7's taps hung 100 to 160 um of
# wire on the first tree level). A net further than tap_reach um costs
# tap_reach_penalty ps a um in the ranking.
set sram_tap_at_net        1
set tap_segment            60.0
set tap_first_repeater     BUFx4_ASAP7_75t_L
set tap_repeater           BUFx16f_ASAP7_75t_L
set tap_reach              40.0
set tap_reach_penalty      1.0

# Long leaves: a register leaf of at least leaf_split_sinks sinks whose
# worst sink slew at placement estimates exceeds leaf_slew_limit ps at SS
# is split in two (run 7's routed clock-pin slew miss sat on such a leaf)
set leaf_slew_limit        45.0
set leaf_split_sinks       8

# Gated branches: a delay buffer between a clock gate and its tree net
# when the gate's registers run ahead of the ungated mean. At placement it
# cut the skew from 55.9 to 42.2 ps with 7,040 hold buffers instead of
# 7,527 (counted in the databases).
set gate_balance           1
set gate_balance_bias      0.0
set gate_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_min_layer      M2
set route_max_layer      M7
set route_threads        [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(THREADS)}]
set filler_masters       {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                          DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R
                          DECAPx10_ASAP7_75t_R}

# Global route capacity held back per layer. M2 and M3 keep room for pin
# access, so that wires move up and the detailed router has less to mend.
set grt_layer_adjustment {M2 0.55 M3 0.45 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# A gap takes only fill of the implant beside it, so the L and SL
# flavours of the R fill cells join them
set fill_cells $filler_masters
foreach flavour {L SL} {
    foreach cell $filler_masters {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}

# ----------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------

set eco_setup_margin     0.0
set eco_hold_margin      8
