# VSS straps stop 40 um up the die, below the first TopMetal2 VSS stripe
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151200 75600 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 15360 18900 ) ( 135840 18900 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 66760 0 ) ( 66760 75600 )
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 15360 22680 ) ( 135840 22680 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 28960 0 ) ( 28960 40000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 104560 0 ) ( 104560 40000 )
      ;
END SPECIALNETS
END DESIGN
