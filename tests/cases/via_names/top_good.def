VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 2 ;
    - VIA34_1_2_58_52 + RECT M3 ( -56 -17 ) ( 56 17 ) + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_3_58_58 + RECT M4 ( -81 -12 ) ( 81 12 ) + RECT M5 ( -204 -23 ) ( 204 23 ) + RECT V4 ( 46 -12 ) ( 70 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT V4 ( -70 -12 ) ( -46 12 ) ;
END VIAS
END DESIGN
