VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tre_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 29000 ) ;
PINS 1 ;
- hresp + NET hresp + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -250 -12 ) ( 250 12 )
  + PLACED ( 250 14500 ) N ;
END PINS
COMPONENTS 16 ;
- g_tile_0 tre_tile + PLACED ( 4000 2000 ) FS ;
- g_tile_1 tre_tile + PLACED ( 4000 17000 ) N ;
- g_tile_2 tre_tile + PLACED ( 32000 2000 ) FS ;
- g_tile_3 tre_tile + PLACED ( 32000 17000 ) N ;
- g_tile_4 tre_tile + PLACED ( 60000 2000 ) FS ;
- g_tile_5 tre_tile + PLACED ( 60000 17000 ) N ;
- g_tile_6 tre_tile + PLACED ( 88000 2000 ) FS ;
- g_tile_7 tre_tile + PLACED ( 88000 17000 ) N ;
- spine_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 4000 14160 ) N ;
- spine_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 5080 14160 ) N ;
- spine_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 6160 14160 ) N ;
- spine_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 7240 14160 ) N ;
- spine_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 8320 14160 ) N ;
- spine_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 9400 14160 ) N ;
- spine_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 10480 14160 ) N ;
- spine_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 11560 14160 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VSS ( * VSS )
  + ROUTED M5 24 + SHAPE STRIPE ( 700 13000 ) ( 700 16000 )
    NEW M4 0 + SHAPE STRIPE ( 700 14500 ) VIA45
  + USE GROUND ;
END SPECIALNETS
NETS 1 ;
- hresp ( PIN hresp ) + USE SIGNAL ;
END NETS
END DESIGN
