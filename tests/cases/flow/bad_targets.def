VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iocaste_mra ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 asap7sc7p5t 4000 4000 N DO 400 BY 1 STEP 216 0 ;
ROW ROW_1 asap7sc7p5t 4000 5080 FS DO 400 BY 1 STEP 216 0 ;
ROW ROW_2 asap7sc7p5t 4000 20000 N DO 400 BY 1 STEP 216 0 ;
COMPONENTS 5 ;
    - u_west fakeregfile_128x64 + FIXED ( 4000 200000 ) N ;
    - u_east fakeregfile_128x64 + FIXED ( 300000 200000 ) S ;
    - u_near INVx1_ASAP7_75t_SL + PLACED ( 40000 202000 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 200000 120000 ) N ;
END COMPONENTS
PINS 5 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 0 ) ( 64 600 )
        + PLACED ( 100000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 -600 ) ( 48 0 )
        + PLACED ( 200000 400000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 600 )
        + PLACED ( 150000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 600 )
        + PLACED ( 160000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -3200 -3200 ) ( 3200 3200 )
        + FIXED ( 20000 200000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_plain CLK ) ( u_scan CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL
      + ROUTED M2 ( 200500 120200 ) ( 4000 * )
      NEW M2 ( 200500 120200 ) VIA12 ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan QN ) ;
END NETS
END DESIGN
