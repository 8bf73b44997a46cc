VERSION 5.8 ;
MACRO mpa_ink
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.264 BY 66.15 ;
END mpa_ink
END LIBRARY
