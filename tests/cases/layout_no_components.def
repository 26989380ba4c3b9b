# Hand-written for the failing case of the layout metrics: a DEF with no
# COMPONENTS section.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_components ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1092 BY 1 STEP 54 0 ;
END DESIGN
