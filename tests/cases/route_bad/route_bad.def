VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - second BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + PLACED ( 1500 2600 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + PLACED ( 3700 2600 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( first A ) + USE SIGNAL ;
    - middle ( first Y ) ( second A ) + USE SIGNAL ;
    - y ( second Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
