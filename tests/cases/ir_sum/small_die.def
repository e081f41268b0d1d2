VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 47280 0 ) ( 47280 120000 )
      NEW M9 1600 + SHAPE STRIPE ( 97280 0 ) ( 97280 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 22480 0 ) ( 22480 120000 )
      NEW M9 1600 + SHAPE STRIPE ( 72480 0 ) ( 72480 120000 ) ;
END SPECIALNETS
END DESIGN
