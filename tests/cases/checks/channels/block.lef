VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO quadrant
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 480.00 BY 378.00 ;
END quadrant

MACRO column_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.00 BY 100.00 ;
END column_memory

END LIBRARY
