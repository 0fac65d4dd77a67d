# A floorplan at about 35%, whose decap must not count towards it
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
COMPONENTS 15 ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
- u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
- u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2970 ) FS ;
- u_sync_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3672 2160 ) N ;
- u_sync_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3672 2430 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2052 2160 ) N ;
- FILLER_0 DECAPx10_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
- FILLER_1 DECAPx10_ASAP7_75t_L + PLACED ( 4860 2430 ) FS ;
- FILLER_2 DECAPx10_ASAP7_75t_L + PLACED ( 4860 2700 ) N ;
- FILLER_3 DECAPx10_ASAP7_75t_L + PLACED ( 4860 2970 ) FS ;
- FILLER_4 DECAPx10_ASAP7_75t_L + PLACED ( 6048 2160 ) N ;
- FILLER_5 DECAPx10_ASAP7_75t_L + PLACED ( 6048 2430 ) FS ;
- FILLER_6 DECAPx10_ASAP7_75t_L + PLACED ( 6048 2700 ) N ;
- FILLER_7 DECAPx10_ASAP7_75t_L + PLACED ( 6048 2970 ) FS ;
END COMPONENTS
END DESIGN
