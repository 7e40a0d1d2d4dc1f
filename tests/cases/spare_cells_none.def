VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 3 ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_out INVx2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 3024 270 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 4 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK ;
    - zero ( u_tie L ) ( u_reg D ) + USE SIGNAL ;
    - q_n ( u_reg QN ) ( u_out A ) + USE SIGNAL ;
    - q ( u_out Y ) ( PIN q ) + USE SIGNAL ;
END NETS

END DESIGN
