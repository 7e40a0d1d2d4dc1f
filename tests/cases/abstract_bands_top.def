VERSION 5.8 ;
DESIGN rqp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 2000 ) ( 20000 4000 ) ;
    - LAYER M6 RECT ( 0 12000 ) ( 20000 14000 ) ;
END BLOCKAGES
END DESIGN
