VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vdec_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160 BY 80 ;
END vdec_engine

END LIBRARY
