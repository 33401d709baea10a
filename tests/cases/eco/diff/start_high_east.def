VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330000 40000 ) ;
COMPONENTS 32 ;
    - state_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 10260 ) N ;
    - state_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 11340 ) N ;
    - state_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 12420 ) N ;
    - state_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 13500 ) N ;
    - west_and AND2x2_ASAP7_75t_L + PLACED ( 12000 10260 ) N ;
    - west_or OR2x2_ASAP7_75t_L + PLACED ( 12000 12420 ) N ;
    - state_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 10260 ) N ;
    - state_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 12420 ) N ;
    - state_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 300000 10260 ) N ;
    - state_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 300000 11340 ) N ;
    - east_and AND2x2_ASAP7_75t_L + PLACED ( 306000 10260 ) N ;
    - state_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 310000 10260 ) N ;
    - west_far NOR2x1_ASAP7_75t_L + PLACED ( 12000 14580 ) N ;
    - state_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 293000 10260 ) N ;
    - spare_control_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 24000 15660 ) N ;
    - spare_control_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 24540 15660 ) N ;
    - spare_control_0 INVx2_ASAP7_75t_L + FIXED ( 25080 15660 ) N ;
    - spare_control_1 INVx2_ASAP7_75t_L + FIXED ( 25890 15660 ) N ;
    - spare_control_2 BUFx4_ASAP7_75t_L + FIXED ( 26700 15660 ) N ;
    - spare_control_3 NAND2x1_ASAP7_75t_L + FIXED ( 28000 15660 ) N ;
    - spare_control_4 NOR2x1_ASAP7_75t_L + FIXED ( 29300 15660 ) N ;
    - spare_control_5 AND2x2_ASAP7_75t_L + FIXED ( 30600 15660 ) N ;
    - spare_control_6 OR2x2_ASAP7_75t_L + FIXED ( 31900 15660 ) N ;
    - spare_control_7 AO21x1_ASAP7_75t_L + FIXED ( 33200 15660 ) N ;
    - spare_control_8 AO33x2_ASAP7_75t_L + FIXED ( 34500 15660 ) N ;
    - spare_result_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 290000 15660 ) N ;
    - spare_result_0 INVx2_ASAP7_75t_L + FIXED ( 290540 15660 ) N ;
    - spare_result_1 BUFx4_ASAP7_75t_L + FIXED ( 291350 15660 ) N ;
    - spare_result_2 XOR2x1_ASAP7_75t_L + FIXED ( 292650 15660 ) N ;
    - spare_result_high_0 TIEHIx1_ASAP7_75t_L + FIXED ( 293950 15660 ) N ;
    - reserve_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 24000 18900 ) N ;
    - reserve_0 MAJx2_ASAP7_75t_L + FIXED ( 24540 18900 ) N ;
END COMPONENTS
END DESIGN
