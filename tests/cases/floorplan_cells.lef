VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END QN
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.118 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_R

MACRO msc_slice
  CLASS BLOCK ;
  SIZE 112 BY 150 ;
  PIN near_cmd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.14 ;
    END
  END near_cmd_valid
  PIN host_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.0 149.86 50.024 150 ;
    END
  END host_req_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.0 149.86 56.024 150 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.0 149.86 60.024 150 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.0 149.86 61.024 150 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 112 150 ;
    LAYER M6 ;
      RECT 0 0 112 150 ;
  END
END msc_slice

END LIBRARY
