# Hand-written for the failing case of the layout metrics: the second
# component's location has lost its y coordinate.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1092 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 2160 ) N ;
END COMPONENTS
END DESIGN
