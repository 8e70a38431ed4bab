# Top with 8.64 um between slices 1 and 2, under the plan's 9.936, and a 13 um east strip, over 12
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 378040 187920 ) ;
COMPONENTS 5 ;
    - u_slice0 mcs_slice + FIXED ( 9936 10800 ) N ;
    - u_slice1 mcs_slice + FIXED ( 101520 10800 ) N ;
    - u_slice2 mcs_slice + FIXED ( 191808 10800 ) N ;
    - u_slice3 mcs_slice + FIXED ( 283392 10800 ) N ;
    - u_collector mcs_collector + FIXED ( 9936 149040 ) N ;
END COMPONENTS
END DESIGN
