# Abstract check case: no obstruction on M5
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.028 0.3 5.052 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.996 0 10.02 0.3 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.092 0 10.116 0.3 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 9.7 30.012 10 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 7.856 0.032 8.144 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0 0 40 10 ;
    LAYER M2 ;
     RECT 0 0 40 10 ;
    LAYER M3 ;
     RECT 0 0 40 10 ;
    LAYER M4 ;
     RECT 0 0 40 10 ;
    LAYER M6 ;
     RECT 0 0 40 10 ;
  END
END block
END LIBRARY
