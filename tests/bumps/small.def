# Test input: a 60 x 50 um die with M9 straps of each rail every 5.4 um
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3200 0 ) ( 3200 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 8600 0 ) ( 8600 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 19400 0 ) ( 19400 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 24800 0 ) ( 24800 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 30200 0 ) ( 30200 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 35600 0 ) ( 35600 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 41000 0 ) ( 41000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 46400 0 ) ( 46400 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 51800 0 ) ( 51800 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 57200 0 ) ( 57200 50000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5800 0 ) ( 5800 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 11200 0 ) ( 11200 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 16600 0 ) ( 16600 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 22000 0 ) ( 22000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 27400 0 ) ( 27400 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 32800 0 ) ( 32800 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 38200 0 ) ( 38200 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 43600 0 ) ( 43600 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 49000 0 ) ( 49000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 54400 0 ) ( 54400 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 59800 0 ) ( 59800 50000 ) ;
END SPECIALNETS
END DESIGN
