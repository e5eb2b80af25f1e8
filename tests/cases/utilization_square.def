VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 1051 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 58650 FS DO 1051 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_banks/u_set_a_0.u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_lane/inverter INVx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_lane/flop SDFHx1_ASAP7_75t_L + PLACED ( 31000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1620 1080 ) N ;
END COMPONENTS
END DESIGN
