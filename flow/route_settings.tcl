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
set sram_clock_buffer    BUFx4_ASAP7_75t_L
set sram_buffer_offset   3.0
set tap_buffer_delay     66
set tap_wire_delay       0.1
set tap_tries            3
set tap_tolerance        12
set setup_margin_cts     0.0
set hold_margin          5
set clock_sink_reach     60.0
set clock_sink_buffer    BUFx4_ASAP7_75t_L
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
