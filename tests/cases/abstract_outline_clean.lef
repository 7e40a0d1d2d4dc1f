VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

MACRO outline_block
  FOREIGN outline_block 0 0 ;
  CLASS BLOCK ;
  SIZE 12.96 BY 8.64 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.32 0.084 4.344 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT MASK 1 12.876 4.32 12.96 4.344 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 0.896 12.96 1.184 ;
        POLYGON 0 7.376 12.96 7.376
          12.96 7.664 0 7.664 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 12.96 8.64 ;
    LAYER M6 ;
     RECT 0.0000 0.0000 12.9600 2.8800 ;
     RECT 0.0000 5.7600 12.9600 8.6400 ;
  END
END outline_block

END LIBRARY
