VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- spare_g00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
END COMPONENTS
PINS 2 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1200 ) E ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2300 10000 ) S ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
- a ( PIN a ) ( u1 A ) + USE SIGNAL
  + ROUTED M2 ( 100 1200 ) ( 1100 * ) ;
- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1200 1300 ) ( 2200 * ) ;
- y ( PIN y ) ( u2 Y ) + USE SIGNAL
  + ROUTED M3 ( 2300 1300 ) ( * 5000 ) VIA34
    NEW M4 ( 2300 5000 ) ( * 10000 ) ;
END NETS
END DESIGN
