# Miscounted case: the run table reports a cell more than the layout holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 6 ;
    - state_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 270 270 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 270 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( state_reg$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( _1_ A ) + USE SIGNAL ;
    - out ( PIN out ) ( _1_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
