# Abstract with two pins, one on the wrong layer
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kvs_slice
  FOREIGN kvs_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 466.02 BY 106.92 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.992 0 233.016 0.084 ;
    END
  END clk
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  0 53.46 0.084 53.484 ;
    END
  END tdo
END kvs_slice

END LIBRARY
