VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_tile
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
  PIN x_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.588 1.8 0.612 2.0 ;
    END
  END x_data[0]
  PIN tap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.972 0.0 0.996 0.2 ;
    END
  END tap_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.44 0.0 1.56 2.0 ;
    END
  END VDD
  OBS
    LAYER M2 ;
      RECT 0 0 2 2 ;
    LAYER M3 ;
      RECT 0 0 2 2 ;
    LAYER M4 ;
      RECT 0 0 2 2 ;
    LAYER M5 ;
      RECT 0 0.2 2 1.8 ;
  END
END small_tile

END LIBRARY
