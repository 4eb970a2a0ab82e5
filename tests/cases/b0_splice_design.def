# design before one round of the incremental route, touched nets unwired
# Three touched nets, of which net_c has a single pin and needs no wiring.
VERSION 5.8 ;
DESIGN oilbird_rsv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NETS 3 ;
    - net_a ( spare_057_nand2_0 Y ) ( _20417_ A ) + USE SIGNAL ;
    - net_b ( spare_057_nor2_0 Y ) ( _20418_ B ) + USE SIGNAL ;
    - net_c ( spare_057_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
