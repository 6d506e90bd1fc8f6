# An engine abstract with M6 blocked over the whole outline, reserved groups included
VERSION 5.8 ;
MACRO pwt_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 28.8 ;
  OBS
    LAYER M5 ;
     RECT  0 0 40 28.8 ;
    LAYER M6 ;
     RECT  0 0 40 28.8 ;
  END
END pwt_engine
END LIBRARY
