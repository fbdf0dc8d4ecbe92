VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_small
  FOREIGN views_small 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.4 5.316 5.424 5.4 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 5.316 1.224 5.4 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.0 5.363 2.018 5.4 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.4 5.363 2.418 5.4 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.0 0 2.018 0.037 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1.0 10.8 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 3.7 10.8 3.988 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M2 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M3 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M4 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M5 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M6 ;
     RECT  0 0 10.8 5.4 ;
  END
END views_small

END LIBRARY
