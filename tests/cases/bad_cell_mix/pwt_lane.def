# Three of the four logic cells are SLVT, far above the share allowed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - fast_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - fast_1 NOR2x1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - fast_2 INVx2_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
    - plain INVx2_ASAP7_75t_L + PLACED ( 2052 1350 ) FS ;
END COMPONENTS
END DESIGN
