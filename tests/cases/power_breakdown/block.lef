VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spare_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.0 BY 5.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END spare_block
END LIBRARY
