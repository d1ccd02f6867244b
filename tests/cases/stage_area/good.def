VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - input1 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 216 270 ) FS ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 270 ) FS ;
    - clkbuf_0_core_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 216 540 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 2700 2700 ) S ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 1350 ) E ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 5400 1350 ) W ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( first$_DFF_P_ CLK ) ( second$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( first$_DFF_P_ SI ) + USE SIGNAL ;
    - first_q ( first$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( second$_DFF_P_ SI ) ( second$_DFF_P_ D )
      ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
