VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rlc_window
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 115 BY 115 ;
END rlc_window

END LIBRARY
