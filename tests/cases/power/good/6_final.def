VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 11 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_unit.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_unit.data$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_SL + PLACED ( 540 540 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1620 540 ) FS ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
    - output3 BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) FS ;
    - tie1 TIELOx1_ASAP7_75t_L + PLACED ( 3240 540 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 3780 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
