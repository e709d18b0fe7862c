VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 10000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( -10000 -144 ) ( 10000 144 ) + FIXED ( 10000 3000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M6 ( -10000 -144 ) ( 10000 144 ) + FIXED ( 10000 7000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 0 3000 ) ( 20000 3000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED M6 288 + SHAPE STRIPE ( 0 7000 ) ( 20000 7000 ) ;
END SPECIALNETS
NETS 1 ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
