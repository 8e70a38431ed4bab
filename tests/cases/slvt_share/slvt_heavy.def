# Collector with 4 of its 10 logic cells in SLVT, beside LVT fill, decap and a tap that must not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_collector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1998 1080 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_nand3 NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 1782 1350 ) FS ;
    - decap_0 DECAPx4_ASAP7_75t_L + PLACED ( 2052 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
END COMPONENTS
END DESIGN
