# ======================================================================
# settings.tcl
# Flow settings of oilbird_rsv by stage
# ======================================================================

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

set design_name        oilbird_rsv
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set lef_dir            $platform_dir/lef
set lib_dir            $platform_dir/lib/NLDM

set tech_lef           $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $lef_dir/fakeram_256x128.lef \
    $lef_dir/fakeram7_64x28.lef]

# Slow corner only: SS, 0.63 V, 100 C
set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x28.lib

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd M1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set target_utilization 0.52
set scan_allowance     0.12
set aspect_ratio       2.0
set die_margin         2.16

set staging_macro      fakeram_256x128
set tile_list_macro    fakeram7_64x28
set bitmap_pattern     *bitmap*
set staging_pattern    *staging*
set channel_width      14.0
set macro_halo         1.08
set macro_y_grid       0.048
set list_gap           0.576

# Soft blockage over each channel mouth, in um from the macro bottom edge
set channel_mouth_depth 0.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_pin_layer    M5
set south_pin_pitch    0.144
set west_pin_layer     M4
set west_pin_pitch     0.384
set pin_length         0.240

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

#                      layer  width  spacing  pitch   offset
set rail_straps   {    M1     0.018  {}       0.54    0      }
set m5_straps     {    M5     0.12   0.072    5.4     0.300  }
set m6_straps     {    M6     0.288  0.096    5.4     0.513  }
set m7_straps     {    M7     0.544  0.096    5.4     2.700  }
set m8_straps     {    M8     2.0    1.0      6.0     2.0    }
set m9_straps     {    M9     2.0    1.0      6.0     2.0    }

# Tile lists draw several times the current per area of the logic around
# them, in a corner away from the bumps, so they get straps of their own
set list_m5_straps {   M5     0.12   0.072    1.08    0.300  }
set list_m6_straps {   M6     0.288  0.096    1.536   0.300  }
set list_m7_straps {   M7     0.544  0.096    2.7     0.300  }

# Via arrays that the deck accepts between straps
set m6_m7_cut_pitch    {0.34 0.08}
set m8_m9_cut_pitch    0.114

# ----------------------------------------------------------------------
# Timing and estimates
# ----------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set clock_wire_layer   M5
set layer_adjustment   0.25

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.60
set timing_driven      1
set routability_driven 1
set max_displacement   {50 20}
set setup_margin       0.0

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

set spare_fraction     0.02
set spare_group {
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    INVx1_ASAP7_75t_L    2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L    1
    TIEHIx1_ASAP7_75t_L  1
}
set spare_tie          TIELOx1_ASAP7_75t_L
set spare_flop         SDFHx1_ASAP7_75t_L
set spare_flops        2
set spare_dense_units  {scheduler.* tracker.*}
set spare_dense_share  0.3
set spare_clock_port   gpu_clk
set scan_enable_port   scan_en
