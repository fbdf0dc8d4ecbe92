VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO msc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.988 79.6 50.012 80 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT  0 0 100 80 ;
  END
END msc_slice

END LIBRARY
