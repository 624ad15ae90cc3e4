VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kve_part
  CLASS BLOCK ;
  SIZE 6.0 BY 4.0 ;
END kve_part

END LIBRARY
