# Hand-written for the failing case of the floorplan check at the top: cells
# of the top's dont-use list beside the ones that its scripts put in on
# purpose (a scan flip-flop, an input port buffer and a scan-out buffer).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dont_use ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1092 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u_config.accepted_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - input1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 5400 540 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 6480 540 ) N ;
    - u_reset.stage1$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - u_fill.hold_q$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 12960 540 ) N ;
    - u_hop.fill_q\[2\]$_DFF_P_ DFFHQx4_ASAP7_75t_L + PLACED ( 17280 540 ) N ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21600 540 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 22680 540 ) N ;
    - load_slew3 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 23760 540 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 24840 540 ) N ;
    - invert_0 INVx1_ASAP7_75t_L + PLACED ( 30240 540 ) N ;
END COMPONENTS
END DESIGN
