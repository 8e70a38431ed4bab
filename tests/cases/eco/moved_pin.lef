VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcs_slice
  FOREIGN mcs_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 82.08 BY 129.87 ;
  PIN award[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.904 129.67 26.928 129.87 ;
    END
  END award[0]
END mcs_slice

END LIBRARY
