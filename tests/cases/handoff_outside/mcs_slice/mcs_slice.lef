VERSION 5.8 ;
MACRO mcs_slice
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
END mcs_slice
END LIBRARY
