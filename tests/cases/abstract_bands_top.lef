VERSION 5.8 ;
MACRO rqp_top
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  OBS
    LAYER M5 ;
      RECT 0 0 20 20 ;
    LAYER M6 ;
      RECT 0 0 20 20 ;
  END
END rqp_top
END LIBRARY
