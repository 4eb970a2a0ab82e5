# routed held copy of that round, in which net_b has no wiring
VERSION 5.8 ;
DESIGN oilbird_rsv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NETS 3 ;
    - net_a ( spare_057_nand2_0 Y ) ( _20417_ A ) + USE SIGNAL
      + ROUTED M2 ( 4104 2160 ) ( 6480 * )
      NEW M3 ( 6480 2160 ) ( * 3240 ) ;
    - net_b ( spare_057_nor2_0 Y ) ( _20418_ B ) + USE SIGNAL ;
    - net_c ( spare_057_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
