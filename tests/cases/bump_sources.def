VERSION 5.8 ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 110000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 20000 2000 ) ( 20000 108000 )
    NEW M9 1600 + SHAPE STRIPE ( 70000 2000 ) ( 70000 108000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 30000 2000 ) ( 30000 108000 )
    NEW M9 1600 + SHAPE STRIPE ( 80000 2000 ) ( 80000 108000 ) ;
END SPECIALNETS
END DESIGN
