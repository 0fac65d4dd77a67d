# Base layout for the ECO check: two macros, a clock buffer with nine sinks, 40 cells and two supply stripes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 46 ;
    - u_bank0.u_macro fakeregfile_64x64 + FIXED ( 2000 2000 ) N ;
    - u_bank1.u_macro fakeregfile_64x64 + FIXED ( 30000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 20000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1216 20000 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
    - cell_0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 24300 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_L + PLACED ( 2324 24300 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_L + PLACED ( 2648 24300 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_L + PLACED ( 2972 24300 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 3296 24300 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 3620 24300 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_L + PLACED ( 3944 24300 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_L + PLACED ( 4268 24300 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_L + PLACED ( 4592 24300 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_L + PLACED ( 4916 24300 ) N ;
    - cell_10 NAND2x1_ASAP7_75t_L + PLACED ( 5240 24300 ) N ;
    - cell_11 NAND2x1_ASAP7_75t_L + PLACED ( 5564 24300 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_L + PLACED ( 5888 24300 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_L + PLACED ( 6212 24300 ) N ;
    - cell_14 NAND2x1_ASAP7_75t_L + PLACED ( 6536 24300 ) N ;
    - cell_15 NAND2x1_ASAP7_75t_L + PLACED ( 6860 24300 ) N ;
    - cell_16 NAND2x1_ASAP7_75t_L + PLACED ( 7184 24300 ) N ;
    - cell_17 NAND2x1_ASAP7_75t_L + PLACED ( 7508 24300 ) N ;
    - cell_18 NAND2x1_ASAP7_75t_L + PLACED ( 7832 24300 ) N ;
    - cell_19 NAND2x1_ASAP7_75t_L + PLACED ( 8156 24300 ) N ;
    - cell_20 NAND2x1_ASAP7_75t_L + PLACED ( 8480 24300 ) N ;
    - cell_21 NAND2x1_ASAP7_75t_L + PLACED ( 8804 24300 ) N ;
    - cell_22 NAND2x1_ASAP7_75t_L + PLACED ( 9128 24300 ) N ;
    - cell_23 NAND2x1_ASAP7_75t_L + PLACED ( 9452 24300 ) N ;
    - cell_24 NAND2x1_ASAP7_75t_L + PLACED ( 9776 24300 ) N ;
    - cell_25 NAND2x1_ASAP7_75t_L + PLACED ( 10100 24300 ) N ;
    - cell_26 NAND2x1_ASAP7_75t_L + PLACED ( 10424 24300 ) N ;
    - cell_27 NAND2x1_ASAP7_75t_L + PLACED ( 10748 24300 ) N ;
    - cell_28 NAND2x1_ASAP7_75t_L + PLACED ( 11072 24300 ) N ;
    - cell_29 NAND2x1_ASAP7_75t_L + PLACED ( 11396 24300 ) N ;
    - cell_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 11720 24300 ) N ;
    - cell_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 12044 24300 ) N ;
    - cell_32 DFFHQNx1_ASAP7_75t_L + PLACED ( 12368 24300 ) N ;
    - cell_33 DFFHQNx1_ASAP7_75t_L + PLACED ( 12692 24300 ) N ;
    - cell_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 13016 24300 ) N ;
    - cell_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 13340 24300 ) N ;
    - cell_36 DFFHQNx1_ASAP7_75t_L + PLACED ( 13664 24300 ) N ;
    - cell_37 DFFHQNx1_ASAP7_75t_L + PLACED ( 13988 24300 ) N ;
    - cell_38 DFFHQNx1_ASAP7_75t_L + PLACED ( 14312 24300 ) N ;
    - new_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 14636 24300 ) N ;
    - new_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 15068 24300 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 10800 0 ) ( 10800 30000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( cell_30 CLK ) ( cell_31 CLK ) ( cell_32 CLK ) ( cell_33 CLK ) ( cell_34 CLK ) ( cell_35 CLK ) ( cell_36 CLK ) ( cell_37 CLK ) ( cell_38 CLK ) ( new_flop_0 CLK ) ( new_flop_1 CLK ) + USE CLOCK
      + ROUTED M5 ( 20000 21600 ) ( 30000 * ) ;
    - n1 ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
