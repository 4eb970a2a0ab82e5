# final design with a touched net one M4 track from a clock trunk
# net_a runs 24 nm from the trunk where CTS_NDR_0 asks 48 nm. net_b keeps
# 72 nm, and net_c passes 24 nm from the trunk's tapered end, where the
# default rule applies.
VERSION 5.8 ;
DESIGN oilbird_rsv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clknet_0_ref_clk ( clkbuf_0_ref_clk Y ) ( clkbuf_1_0_0_ref_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 2000 5000 ) ( 12000 * )
      NEW M4 TAPER ( 12000 5000 ) ( 16000 * ) ;
    - net_a ( spare_057_nand2_0 Y ) ( _20417_ A ) + USE SIGNAL
      + ROUTED M4 ( 4000 5048 ) ( 9000 * ) ;
    - net_b ( spare_057_nor2_0 Y ) ( _20418_ B ) + USE SIGNAL
      + ROUTED M4 ( 4000 4904 ) ( 9000 * ) ;
    - net_c ( spare_057_inv_0 Y ) ( _20419_ A ) + USE SIGNAL
      + ROUTED M4 ( 13000 4952 ) ( 15000 * ) ;
END NETS
END DESIGN
