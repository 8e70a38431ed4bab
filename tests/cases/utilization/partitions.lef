# Outlines of the partitions, as their abstracts give them
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcs_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 81.648 BY 129.06 ;
END mcs_slice

MACRO mcs_collector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 356.4 BY 28.62 ;
END mcs_collector

END LIBRARY
