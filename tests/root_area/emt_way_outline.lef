VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO emt_way
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 105.3 BY 105.3 ;
  SYMMETRY X Y ;
END emt_way

END LIBRARY
