VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 378000 190080 ) ;
COMPONENTS 1 ;
    - u_slice0 mcs_slice + FIXED ( 10152 10800 ) N ;
END COMPONENTS
END DESIGN
