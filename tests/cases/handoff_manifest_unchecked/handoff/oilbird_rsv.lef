VERSION 5.8 ;
MACRO oilbird_rsv
END oilbird_rsv
