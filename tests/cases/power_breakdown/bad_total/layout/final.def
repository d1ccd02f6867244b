VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 25000 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 4914 270 ) N ;
    - TIE_ONE TIEHIx1_ASAP7_75t_R + PLACED ( 4752 270 ) N ;
    - input1 BUFx4_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - input2 BUFx4_ASAP7_75t_R + PLACED ( 216 540 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2916 270 ) N ;
    - third$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2916 540 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_SL + PLACED ( 1512 540 ) N ;
    - gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1512 810 ) N ;
    - clkbuf_leaf_1 BUFx4_ASAP7_75t_SL + PLACED ( 2700 810 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - output1 BUFx4_ASAP7_75t_R + PLACED ( 4536 810 ) N ;
    - u_ram fakeram7_128x64 + PLACED ( 10000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 1350 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 1350 ) E ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 1350 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 1350 ) E ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( first$_DFF_P_ CLK ) ( second$_DFF_P_ CLK ) ( gate.u_icg CLK ) ( u_ram clk ) + USE CLOCK ;
    - gated ( gate.u_icg GCLK ) ( clkbuf_leaf_1 A ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1 Y ) ( third$_DFF_P_ CLK ) + USE CLOCK ;
    - one ( TIE_ONE H ) ( gate.u_icg ENA ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( first$_DFF_P_ SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( input2 A ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( hold1 A ) ( second$_DFF_P_ D ) + USE SIGNAL ;
    - net3 ( hold1 Y ) ( first$_DFF_P_ D ) + USE SIGNAL ;
    - first_q ( first$_DFF_P_ QN ) ( _101_ A ) ( second$_DFF_P_ SI ) + USE SIGNAL ;
    - second_q ( second$_DFF_P_ QN ) ( _101_ B ) ( third$_DFF_P_ SI ) + USE SIGNAL ;
    - net4 ( _101_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net5 ( rebuffer1 Y ) ( third$_DFF_P_ D ) + USE SIGNAL ;
    - third_q ( third$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL ;
    - data_out ( output1 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
