VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 7000 ) ;
ROW ROW_south_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_south_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_north_0 asap7sc7p5t 0 5200 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_north_1 asap7sc7p5t 0 5470 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 109 STEP 64 LAYER M6 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 145 STEP 48 LAYER M4 ;
TRACKS X 9 DO 277 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 194 STEP 36 LAYER M2 ;
COMPONENTS 2 ;
    - u_tile0 small_tile + FIXED ( 1000 3000 ) N ;
    - u_sram small_sram + FIXED ( 7000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 500 0 ) ( 500 7000 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( u_tile0 x_data[0] ) + USE SIGNAL
      + ROUTED M6 ( 200 5008 ) ( 6800 * ) ;
    - b + USE SIGNAL
      + ROUTED M6 ( 200 5072 ) ( 6800 * ) ;
    - c + USE SIGNAL
      + ROUTED M6 ( 200 5136 ) ( 6800 * ) ;
    - d + USE SIGNAL
      + ROUTED M6 ( 200 5100 ) ( 6800 * ) ;
END NETS
END DESIGN
