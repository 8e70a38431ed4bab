# Slice whose flops and taps fill 61% of its core; the fill and decap beside them must not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 36 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 36 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - r_state0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 3132 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - r_state1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - decap_1 DECAPx4_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
    - fill_5 FILLER_ASAP7_75t_L + PLACED ( 2916 1350 ) FS ;
    - fill_6 FILLER_ASAP7_75t_L + PLACED ( 3024 1350 ) FS ;
    - fill_7 FILLER_ASAP7_75t_L + PLACED ( 3132 1350 ) FS ;
END COMPONENTS
END DESIGN
