VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tre_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.6 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0 0 20 10 ;
    LAYER M5 ;
      RECT 0 0 20 10 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
  END
END tre_tile

END LIBRARY
