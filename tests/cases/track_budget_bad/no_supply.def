VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_supply ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 7000 ) ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
COMPONENTS 1 ;
    - u_tile0 small_tile + FIXED ( 1000 3000 ) N ;
END COMPONENTS
NETS 1 ;
    - a ( u_tile0 x_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 1600 5000 ) ( * 6000 ) ;
END NETS
END DESIGN
