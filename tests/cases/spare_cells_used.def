VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_used ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 14 ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_out INVx2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - spare_i00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_i00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
    - spare_i00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 6156 1080 ) N ;
    - spare_i00_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - spare_i00_icg_0 ICGx1_ASAP7_75t_L + PLACED ( 6858 1350 ) FS ;
    - spare_i01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 14040 6480 ) N ;
    - spare_i01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 14256 6480 ) N ;
    - spare_i01_aoi22_0 AOI22xp33_ASAP7_75t_L + PLACED ( 14472 6480 ) N ;
    - spare_i01_xor2_0 XOR2xp5_ASAP7_75t_L + PLACED ( 14040 6750 ) FS ;
    - spare_i01_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 14904 6750 ) FS ;
    - spare_i01_dff_1 SDFHx1_ASAP7_75t_L + PLACED ( 16308 6750 ) FS ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - q2 + NET eco_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET q_n + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 17 ;
    - clk ( PIN clk ) ( u_reg CLK ) ( spare_i00_icg_0 CLK ) ( spare_i01_dff_0 CLK )
      ( spare_i01_dff_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reg SE ) ( spare_i00_icg_0 ENA ) ( spare_i00_icg_0 SE ) ( spare_i00_dff_0 SE )
      ( spare_i01_dff_0 SE ) ( spare_i01_dff_1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_i00_dff_0 SI ) + USE SIGNAL ;
    - d ( PIN d ) ( u_reg D ) ( spare_i00_nand2_0 B ) + USE SIGNAL ;
    - q_n ( u_reg QN ) ( u_out A ) ( spare_i00_inv_0 A ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M2 ( 1200 400 ) ( 2800 * ) ;
    - q ( u_out Y ) ( PIN q ) + USE SIGNAL ;
    - spare_i00_gclk ( spare_i00_icg_0 GCLK ) ( spare_i00_dff_0 CLK ) + USE CLOCK ;
    - spare_i00_dff_0_qn ( spare_i00_dff_0 QN ) ( spare_i01_dff_0 SI ) + USE SIGNAL ;
    - eco_q ( spare_i01_dff_0 QN ) ( spare_i01_dff_1 SI ) ( PIN q2 ) + USE SIGNAL ;
    - spare_i01_dff_1_qn ( spare_i01_dff_1 QN ) ( u_reg SI ) + USE SIGNAL ;
    - spare_i00_one ( spare_i00_tiehi H ) ( spare_i01_xor2_0 B ) + USE SIGNAL ;
    - spare_i00_zero ( spare_i00_tielo L ) ( spare_i00_dff_0 D ) + USE SIGNAL ;
    - eco_n1 ( spare_i00_inv_0 Y ) ( spare_i00_nand2_0 A ) + USE SIGNAL ;
    - eco_n2 ( spare_i00_nand2_0 Y ) ( spare_i01_dff_0 D ) + USE SIGNAL ;
    - spare_i01_one ( spare_i01_tiehi H ) ( spare_i01_aoi22_0 A1 ) ( spare_i01_aoi22_0 A2 ) + USE SIGNAL ;
    - spare_i01_zero ( spare_i01_tielo L ) ( spare_i01_aoi22_0 B1 ) ( spare_i01_aoi22_0 B2 )
      ( spare_i01_xor2_0 A ) ( spare_i01_dff_1 D ) + USE SIGNAL ;
END NETS

END DESIGN
