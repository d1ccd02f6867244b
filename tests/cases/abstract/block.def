# Abstract check case: a 40 x 10 um block, 4:1, with its wiring
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 2 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 5040 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 10008 150 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 10104 150 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30000 9850 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 16 8000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 8000 ) ( 40000 8000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 40000 2160 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 5040 ) ( 5200 * ) VIA34
      NEW M3 ( 5200 5040 ) ( * 2400 ) ;
    - data_in[0] ( PIN data_in[0] ) ( u_flop D )
      + ROUTED M5 ( 10008 0 ) ( * 3000 )
      NEW M2 ( 5300 3000 ) ( 10008 * ) ;
    - data_in[1] ( PIN data_in[1] ) ( u_buffer A )
      + ROUTED M5 ( 10104 0 ) ( * 3200 ) ;
    - data_out ( PIN data_out ) ( u_buffer Y )
      + ROUTED M5 ( 30000 10000 ) ( * 3400 )
      NEW M4 ( 8200 3400 ) ( 30000 * ) ;
END NETS
END DESIGN
