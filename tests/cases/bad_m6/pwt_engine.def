# Six lane outlines in two rows, for an engine abstract that blocks M6 over its whole outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 28800 ) ;
COMPONENTS 6 ;
    - u_lane_xpos pwt_lane + FIXED ( 0 12512 ) N ;
    - u_lane_ypos pwt_lane + FIXED ( 13000 12512 ) N ;
    - u_lane_zpos pwt_lane + FIXED ( 26000 12512 ) N ;
    - u_lane_xneg pwt_lane + FIXED ( 0 0 ) FS ;
    - u_lane_yneg pwt_lane + FIXED ( 13000 0 ) FS ;
    - u_lane_zneg pwt_lane + FIXED ( 26000 0 ) FS ;
END COMPONENTS
END DESIGN
