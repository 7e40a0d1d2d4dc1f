VERSION 5.8 ;
DESIGN rqp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 2000 ) ( 20000 4000 ) ;
    - LAYER M6 RECT ( 0 12000 ) ( 20000 14000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M9 2000 + SHAPE STRIPE ( 5000 1000 ) ( 5000 19000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 15000 1000 ) ( * 19000 ) ;
END SPECIALNETS
END DESIGN
