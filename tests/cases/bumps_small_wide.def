VERSION 5.8 ;
DESIGN bumps_small_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228000 70000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 8000 1000 ) ( 8000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 58000 1000 ) ( 58000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 108000 1000 ) ( 108000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 158000 1000 ) ( 158000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 208000 1000 ) ( 208000 69000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 12000 1000 ) ( 12000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 62000 1000 ) ( 62000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 112000 1000 ) ( 112000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 162000 1000 ) ( 162000 69000 )
      NEW M9 1600 + SHAPE STRIPE ( 212000 1000 ) ( 212000 69000 ) ;
END SPECIALNETS
END DESIGN
