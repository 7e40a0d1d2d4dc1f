# ====================================================================
# top_floorplan_part.lef : partition outline for the top's layout cases
# ====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rqp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 126.144 BY 103.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 126.044 51.828 126.144 51.852 ;
    END
  END clk
END rqp_part

END LIBRARY
