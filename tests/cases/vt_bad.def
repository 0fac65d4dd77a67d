# Four of the ten logic cells are SLVT; the LVT taps and fill must not dilute them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bdof ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9504 5400 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
- u_cell_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
- u_cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
- u_cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 2700 ) N ;
- u_cell_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 2970 ) FS ;
- u_cell_4 SDFHx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
- u_cell_5 BUFx2_ASAP7_75t_L + PLACED ( 2430 2430 ) FS ;
- u_cell_6 INVx1_ASAP7_75t_R + PLACED ( 2322 2700 ) N ;
- u_cell_7 INVx1_ASAP7_75t_R + PLACED ( 2322 2970 ) FS ;
- u_cell_8 AND2x2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- u_cell_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2430 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2052 2160 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 2052 2430 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 2052 2700 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 2052 2970 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5184 2160 ) N ;
- FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 3780 2430 ) FS ;
- FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 2484 2700 ) N ;
- FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 2484 2970 ) FS ;
- FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 5292 2160 ) N ;
- FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 3888 2430 ) FS ;
- FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 2592 2700 ) N ;
- FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 2592 2970 ) FS ;
- FILLER_8 FILLER_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- FILLER_9 FILLER_ASAP7_75t_L + PLACED ( 3996 2430 ) FS ;
- FILLER_10 FILLER_ASAP7_75t_L + PLACED ( 2700 2700 ) N ;
- FILLER_11 FILLER_ASAP7_75t_L + PLACED ( 2700 2970 ) FS ;
- FILLER_12 FILLER_ASAP7_75t_L + PLACED ( 5508 2160 ) N ;
- FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 4104 2430 ) FS ;
- FILLER_14 FILLER_ASAP7_75t_L + PLACED ( 2808 2700 ) N ;
- FILLER_15 FILLER_ASAP7_75t_L + PLACED ( 2808 2970 ) FS ;
- FILLER_16 FILLER_ASAP7_75t_L + PLACED ( 5616 2160 ) N ;
- FILLER_17 FILLER_ASAP7_75t_L + PLACED ( 4212 2430 ) FS ;
- FILLER_18 FILLER_ASAP7_75t_L + PLACED ( 2916 2700 ) N ;
- FILLER_19 FILLER_ASAP7_75t_L + PLACED ( 2916 2970 ) FS ;
END COMPONENTS
END DESIGN
