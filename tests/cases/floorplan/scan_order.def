# Slice whose chain enters both clock leaves twice and leaves a flop off
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - leaf_a BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - leaf_b BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - flop_a0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - flop_a1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 4320 ) N ;
    - flop_b0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - flop_b1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 4320 ) N ;
    - flop_b2 SDFHx1_ASAP7_75t_R + PLACED ( 16000 4320 ) N ;
    - scan_out_buffer_scan_out BUFx2_ASAP7_75t_L + PLACED ( 16000 6480 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( leaf_a A ) ( leaf_b A ) ;
    - clock_a ( leaf_a Y ) ( flop_a0 CLK ) ( flop_a1 CLK ) ;
    - clock_b ( leaf_b Y ) ( flop_b0 CLK ) ( flop_b1 CLK ) ( flop_b2 CLK ) ;
    - scan_in ( PIN scan_in ) ( flop_a0 SI ) ;
    - chain_a0 ( flop_a0 QN ) ( flop_b0 SI ) ;
    - chain_b0 ( flop_b0 QN ) ( flop_a1 SI ) ;
    - chain_a1 ( flop_a1 QN ) ( flop_b1 SI ) ;
    - chain_b1 ( flop_b1 QN ) ( scan_out_buffer_scan_out A ) ;
    - scan_out ( scan_out_buffer_scan_out Y ) ( PIN scan_out ) ;
END NETS
END DESIGN
