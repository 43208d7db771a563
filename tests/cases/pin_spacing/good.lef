# Hand-written self-test case of flow/check_views.py: every two pins on one layer at least
# 0.24 um apart, centre to centre; scan_in[1] is exactly 0.24 um from scan_en, and scan_in[0]
# is 0.024 um from clk on another layer. The check must pass.
VERSION 5.8 ;
MACRO kainji_eq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 198.612 BY 131.76 ;
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.200 0 97.224 0.084 ;
    END
  END rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.312 0 99.336 0.24 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.360 0 99.384 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 0 99.816 0.084 ;
    END
  END scan_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.66 2.16 7.61 129.6 ;
    END
  END VDD
END kainji_eq
END LIBRARY
