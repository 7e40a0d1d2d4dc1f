# ====================================================================
# floorplan_bad.def : partition layout breaking the floorplan rules
# ====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rqp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 103680 ) ;
COMPONENTS 3 ;
    - u_token_store.u_tok0.u_ram fakeram_256x128 + FIXED ( 0 5000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 40000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60006 2012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60006 3012 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
