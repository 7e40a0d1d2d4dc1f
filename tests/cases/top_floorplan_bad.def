# ====================================================================
# top_floorplan_bad.def : placed top breaking the floorplan targets
# ====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rqp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 302400 217344 ) ;
VIAS 2 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 7 ;
    - u_part0 rqp_part + FIXED ( 0 113664 ) N ;
    - u_part1 rqp_part + FIXED ( 176256 113664 ) FN ;
    - u_part2 rqp_part + FIXED ( 0 24 ) FS ;
    - u_part3 rqp_part + FIXED ( 176256 24 ) N ;
    - u_rob.u_rob0.u_ram fakeram_256x128 + FIXED ( 136188 133344 ) N ;
    - u_rob.u_rob1.u_ram fakeram_256x128 + FIXED ( 136188 0 ) FN ;
    - u_scale.max_capture_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 160002 108540 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -32 -144 ) ( 0 144 )
        + FIXED ( 302400 105934 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( 0 -144 ) ( 32 144 )
        + FIXED ( 0 105550 ) N ;
    - act_data[0] + NET act_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 104028 ) N ;
    - act_valid + NET act_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 113232 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 153276 217144 ) N ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 162640 217144 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 302200 104016 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 163260 217144 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 153296 217144 ) N ;
    - scale_valid + NET scale_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 302200 113340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 127056 217144 ) N ;
END PINS
BLOCKAGES 24 ;
    - LAYER M6 RECT ( 0 2904 ) ( 302400 5784 ) ;
    - LAYER M6 RECT ( 0 11544 ) ( 302400 14424 ) ;
    - LAYER M6 RECT ( 0 20184 ) ( 126144 23064 ) ;
    - LAYER M6 RECT ( 0 28824 ) ( 302400 31704 ) ;
    - LAYER M6 RECT ( 0 37464 ) ( 302400 40344 ) ;
    - LAYER M6 RECT ( 0 46104 ) ( 302400 48984 ) ;
    - LAYER M6 RECT ( 0 54744 ) ( 302400 57624 ) ;
    - LAYER M6 RECT ( 0 63384 ) ( 302400 66264 ) ;
    - LAYER M6 RECT ( 0 72024 ) ( 302400 74904 ) ;
    - LAYER M6 RECT ( 0 80664 ) ( 302400 83544 ) ;
    - LAYER M6 RECT ( 0 89304 ) ( 302400 92184 ) ;
    - LAYER M6 RECT ( 0 97944 ) ( 302400 100824 ) ;
    - LAYER M6 RECT ( 0 116544 ) ( 302400 119424 ) ;
    - LAYER M6 RECT ( 0 125184 ) ( 302400 128064 ) ;
    - LAYER M6 RECT ( 0 133824 ) ( 302400 136704 ) ;
    - LAYER M6 RECT ( 0 142464 ) ( 302400 145344 ) ;
    - LAYER M6 RECT ( 0 151104 ) ( 302400 153984 ) ;
    - LAYER M6 RECT ( 0 159744 ) ( 302400 162624 ) ;
    - LAYER M6 RECT ( 0 168384 ) ( 302400 171264 ) ;
    - LAYER M6 RECT ( 0 177024 ) ( 302400 179904 ) ;
    - LAYER M6 RECT ( 0 185664 ) ( 302400 188544 ) ;
    - LAYER M6 RECT ( 0 194304 ) ( 302400 197184 ) ;
    - LAYER M6 RECT ( 0 202944 ) ( 302400 205824 ) ;
    - LAYER M6 RECT ( 0 211584 ) ( 302400 214464 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 126876 209614 ) ( 175744 209614 )
      NEW M6 288 + SHAPE STRIPE ( 126876 105934 ) ( 175744 105934 )
      NEW M5 0 + SHAPE STRIPE ( 153336 105934 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 294272 101720 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 126876 105550 ) ( 175744 105550 ) ;
END SPECIALNETS
NETS 3 ;
    - _00001_ ( u_scale.max_capture_reg QN ) ( u_rob.u_rob0.u_ram addr_in[0] ) + USE SIGNAL
      + ROUTED M6 ( 153000 143900 ) ( 160020 * ) VIA56
      NEW M5 ( 160020 143900 ) ( * 108540 ) ;
    - act_valid ( PIN act_valid ) ( u_scale.max_capture_reg D ) + USE SIGNAL
      + ROUTED M6 ( 200 113232 ) ( 160020 * ) VIA56
      NEW M5 ( 160020 113232 ) ( * 108540 ) ;
    - clk ( PIN clk ) ( u_scale.max_capture_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
