# Lane floorplan with known faults: a table turned away from its channel, a cell in a channel,
# a pin on the far edge, a period without its reserved M6 group and a supply strap over one
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171504 114210 ) ;
COMPONENTS 13 ;
    - u_conv0.u_macro fakeram_256x64 + FIXED ( 1080 71088 ) N ;
    - u_conv1.u_macro fakeram_256x64 + FIXED ( 27756 71088 ) N ;
    - u_factor0.u_macro fakeram_256x64 + FIXED ( 45522 71088 ) FN ;
    - u_factor1.u_macro fakeram_256x64 + FIXED ( 72198 71088 ) N ;
    - u_factor2.u_macro fakeram_256x64 + FIXED ( 89964 71088 ) FN ;
    - u_factor3.u_macro fakeram_256x64 + FIXED ( 116640 71088 ) N ;
    - u_bank0.u_macro fakeregfile_128x64 + FIXED ( 137646 79488 ) FN ;
    - u_bank1.u_macro fakeregfile_128x64 + FIXED ( 137646 44928 ) FN ;
    - u_bank2.u_macro fakeregfile_128x64 + FIXED ( 162054 79488 ) N ;
    - u_bank3.u_macro fakeregfile_128x64 + FIXED ( 162054 44928 ) N ;
    - u_stage.u_macro fakeregfile_64x64 + FIXED ( 41418 40896 ) FN ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 65241 80008 ) N ;
    - input_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 432 )
        + FIXED ( 10000 216 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 432 )
        + FIXED ( 85000 216 ) N ;
    - lc_valid + NET lc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -432 ) ( 12 0 )
        + FIXED ( 160000 113994 ) N ;
END PINS
BLOCKAGES 19 ;
    - LAYER M6 RECT ( 0 0 ) ( 171504 1888 ) ;
    - LAYER M6 RECT ( 0 5760 ) ( 171504 7648 ) ;
    - LAYER M6 RECT ( 0 11520 ) ( 171504 13408 ) ;
    - LAYER M6 RECT ( 0 17280 ) ( 171504 19168 ) ;
    - LAYER M6 RECT ( 0 23040 ) ( 171504 24928 ) ;
    - LAYER M6 RECT ( 0 28800 ) ( 171504 30688 ) ;
    - LAYER M6 RECT ( 0 34560 ) ( 171504 36448 ) ;
    - LAYER M6 RECT ( 0 46080 ) ( 171504 47968 ) ;
    - LAYER M6 RECT ( 0 51840 ) ( 171504 53728 ) ;
    - LAYER M6 RECT ( 0 57600 ) ( 171504 59488 ) ;
    - LAYER M6 RECT ( 0 63360 ) ( 171504 65248 ) ;
    - LAYER M6 RECT ( 0 69120 ) ( 171504 71008 ) ;
    - LAYER M6 RECT ( 0 74880 ) ( 171504 76768 ) ;
    - LAYER M6 RECT ( 0 80640 ) ( 171504 82528 ) ;
    - LAYER M6 RECT ( 0 86400 ) ( 171504 88288 ) ;
    - LAYER M6 RECT ( 0 92160 ) ( 171504 94048 ) ;
    - LAYER M6 RECT ( 0 97920 ) ( 171504 99808 ) ;
    - LAYER M6 RECT ( 0 103680 ) ( 171504 105568 ) ;
    - LAYER M6 RECT ( 0 109440 ) ( 171504 111328 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 12464 ) ( 170424 * ) ;
END SPECIALNETS
NETS 3 ;
    - bc_valid ( PIN bc_valid ) ( input_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( input_flop CLK ) + USE SIGNAL ;
    - lc_valid ( PIN lc_valid ) ( input_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
