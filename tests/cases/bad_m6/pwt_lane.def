# A lane corner with one signal wire routed on M6 inside the lowest reserved group (y 0 to 1.888 um);
# the VDD strap above it keeps clear
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
COMPONENTS 2 ;
    - drive BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - take BUFx2_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2896 ) ( 12960 2896 ) ;
END SPECIALNETS
NETS 1 ;
    - crossing ( drive Y ) ( take A ) + USE SIGNAL
      + ROUTED M5 ( 2592 1296 ) ( * 1504 ) VIA56
      NEW M6 ( 2592 1504 ) ( 10152 * )
      NEW M6 ( 10152 1504 ) RECT ( -50 -16 50 16 )
      NEW M5 ( 10152 1504 ) ( * 1296 ) ;
END NETS
END DESIGN
