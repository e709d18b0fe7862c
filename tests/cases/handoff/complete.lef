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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 2.856 20 3.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 6.856 20 7.144 ;
    END
  END VSS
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
