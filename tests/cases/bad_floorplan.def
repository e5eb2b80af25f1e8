VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 50000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_banks/g_pair\[0\].u_set_a.u_ram fakeram_256x64 + FIXED ( 1620 70000 ) E ;
    - u_banks/g_pair\[0\].u_set_b.u_ram fakeram_256x64 + FIXED ( 30000 70000 ) N ;
    - u_pdp fakeregfile_128x64 + FIXED ( 80000 40000 ) FN ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 61000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 0 60000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 120000 50000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( 0 -12 ) ( 100 12 )
        + PLACED ( 120000 60000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -400 0 ) ( 400 100000 )
        + FIXED ( 50000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1620 1080 ) ( 55620 1080 )
      NEW M5 800 + SHAPE STRIPE ( 50000 10000 ) ( 50000 110000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( scan_flop CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( scan_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
