# Hand-written for the failing case of the layout metrics: a square top,
# against the outline's 1.5:1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1832 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 99090 FS DO 1832 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
