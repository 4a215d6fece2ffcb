# Small block for the view checks' bad cases: pins and supply straps only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 300 )
        + PLACED ( 4992 9700 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 300 24 )
        + PLACED ( 0 2000 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 300 24 )
        + PLACED ( 0 4000 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 300 24 )
        + PLACED ( 0 6000 ) N ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 300 24 )
        + PLACED ( 9700 4000 ) N ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 300 24 )
        + PLACED ( 9700 6000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( 0 0 ) ( 240 10000 )
        + FIXED ( 2000 0 ) N
      + PORT
        + LAYER M5 ( 0 0 ) ( 240 10000 )
        + FIXED ( 6000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( 0 0 ) ( 240 10000 )
        + FIXED ( 4000 0 ) N
      + PORT
        + LAYER M5 ( 0 0 ) ( 240 10000 )
        + FIXED ( 8000 0 ) N ;
END PINS

END DESIGN
