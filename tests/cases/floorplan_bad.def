VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xtc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59994 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1111 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) FS ;
- near SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) FS ;
- far SDFHx1_ASAP7_75t_L + PLACED ( 54000 0 ) FS ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 10017 0 ) N ;
- x_en + NET x_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 20025 504 ) N ;
- tap_load + NET tap_load + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 30033 504 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 40041 504 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 45009 504 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 50013 504 ) N ;
END PINS

NETS 7 ;
- clk ( PIN clk ) ( near CLK ) + USE SIGNAL ;
- x_en ( PIN x_en ) ( far CLK ) + USE SIGNAL ;
- tap_load ( PIN tap_load ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( near SE ) ( far SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( near SI ) + USE SIGNAL ;
- chain ( near QN ) ( far SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( far QN ) + USE SIGNAL ;
END NETS

END DESIGN
