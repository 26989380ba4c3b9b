# Hand-written for the failing case of the layout metrics: a 60 x 100 um
# partition with one SRAM 22.8 um from the east core edge, a hold buffer and
# an SLVT cell that make half the cells, and far too little area for 54%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1092 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 99090 FS DO 1092 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ways.u_macro fakeram_256x128 + FIXED ( 20000 8000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1080 540 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
