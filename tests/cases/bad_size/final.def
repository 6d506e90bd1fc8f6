# A buffer whose name follows none of the layout's patterns
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - u_lane_xpos pwt_lane + FIXED ( 3240 1350 ) N ;
    - u_broadcast.column_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - _3_ INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2268 1080 ) N ;
    - extra_buffer_1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2592 1080 ) N ;
END COMPONENTS
END DESIGN
