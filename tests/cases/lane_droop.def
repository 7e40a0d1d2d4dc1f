VERSION 5.8 ;
DESIGN lane_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - reg_a DFF_T + PLACED ( 1000 1080 ) N ;
    - reg_b DFF_T + PLACED ( 1000 1350 ) FS ;
    - u_lane\[0\].mul XOR_T + PLACED ( 2500 1080 ) N ;
    - u_lane\[0\].product DFF_T + PLACED ( 3000 1080 ) N ;
    - out INV_T + PLACED ( 15000 8100 ) N ;
    - spare INV_T + PLACED ( 3500 1350 ) FS ;
    - decap_lanes_0 DECAPx10_ASAP7_75t_L + PLACED ( 4500 1080 ) N ;
    - decap_lanes_1 DECAPx10_ASAP7_75t_L + PLACED ( 18000 9180 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 2400 1080 ) N ;
END COMPONENTS
END DESIGN
