VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dlp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
END dlp_part

END LIBRARY
