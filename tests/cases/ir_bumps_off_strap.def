VERSION 5.8 ;
DESIGN bumps_off_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 70000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7000 1000 ) ( 7000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 61000 1000 ) ( 61000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 109000 1000 ) ( 109000 69000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 112000 1000 ) ( 112000 69000 ) ;
END SPECIALNETS
END DESIGN
