VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dde_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 10 ;
END dde_bank

MACRO dde_verify
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END dde_verify

END LIBRARY
