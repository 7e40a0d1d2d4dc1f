VERSION 5.8 ;
MACRO rqp_top
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 4 0.04 6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0 14 0.04 16 ;
    END
  END VSS
  OBS
    LAYER M5 ;
      RECT 0 0 20 20 ;
    LAYER M6 ;
      RECT 0 0 20 20 ;
    LAYER M9 ;
      RECT 0 0 20 20 ;
  END
END rqp_top
END LIBRARY
