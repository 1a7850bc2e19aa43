# Abstract of a small block for the read-back's placement check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN blk 0 0 ;
  SIZE 4 BY 8 ;
END blk

END LIBRARY
