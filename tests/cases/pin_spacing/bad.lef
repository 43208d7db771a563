# Hand-written self-test case of flow/check_views.py: the south-edge pins rst_n, clk and
# scan_en as release 1.5's LEF placed them, with scan_en on the M5 track beside clk (0.092 um
# centre to centre). The check must fail and name that pair.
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
        RECT  99.360 0 99.384 0.084 ;
    END
  END scan_en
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
