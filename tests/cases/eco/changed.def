VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- spare_g00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
END COMPONENTS
PINS 2 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1200 ) E ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2300 10000 ) S ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
- a ( PIN a ) ( u1 A ) + USE SIGNAL
  + ROUTED M2 ( 100 1200 ) ( 1100 * ) ;
- eco_net_1 ( spare_g00_inv_0 Y ) + USE SIGNAL
  + ROUTED M2 ( 3400 2300 ) ( 3600 * ) ;
- n1 ( u1 Y ) ( u2 A ) ( spare_g00_inv_0 A ) + USE SIGNAL
  + ROUTED M2 ( 1200 1300 ) ( 2800 * ) VIA23
    NEW M3 ( 2800 1300 ) ( * 2300 ) VIA23
    NEW M2 ( 2800 2300 ) ( 3300 * ) ;
- y ( PIN y ) ( u2 Y ) + USE SIGNAL
  + ROUTED M3 ( 2900 1300 ) ( * 5000 ) VIA34
    NEW M4 ( 2900 5000 ) ( * 10000 ) ;
END NETS
END DESIGN
