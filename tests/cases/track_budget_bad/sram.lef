VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_sram
  CLASS BLOCK ;
  SIZE 2 BY 4 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 2 4 ;
    LAYER M2 ;
      RECT 0 0 2 4 ;
    LAYER M3 ;
      RECT 0 0 2 4 ;
    LAYER M4 ;
      RECT 0 0 2 4 ;
  END
END small_sram

END LIBRARY
