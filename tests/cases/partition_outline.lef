VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rfd_decode
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 122.958 BY 105.84 ;
END rfd_decode

END LIBRARY
