VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_trunk_on_m3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 2160 10260 ) N ;
    - branch BUFx4_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 31968 10260 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 31968 10530 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 10400 ) E ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( gate CLK ) + USE CLOCK
      + ROUTED M6 ( 0 10400 ) ( 2232 * )
      NEW M6 ( 2232 10400 ) VIA56
      NEW M5 ( 2232 10400 ) ( * 10376 )
      NEW M5 ( 2232 10376 ) VIA45
      NEW M4 ( 2232 10376 ) VIA34
      NEW M3 ( 2232 10376 ) VIA23
      NEW M2 ( 2232 10376 ) VIA12 ;
    - gated ( gate GCLK ) ( branch A ) + USE CLOCK
      + ROUTED M2 ( 2448 10368 ) ( 2592 * )
      NEW M2 ( 2592 10368 ) VIA23
      NEW M3 ( 2592 10368 ) ( * 12000 )
      NEW M3 ( 2592 12000 ) ( 30096 * )
      NEW M3 ( 30096 12000 ) ( * 10368 )
      NEW M2 ( 30096 10368 ) VIA12 ;
    - leaf ( branch Y ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 30312 10368 ) ( 32076 * )
      NEW M3 ( 32076 10368 ) ( * 10620 )
      NEW M2 ( 32076 10368 ) VIA23
      NEW M2 ( 32076 10620 ) VIA23 ;
END NETS
END DESIGN
