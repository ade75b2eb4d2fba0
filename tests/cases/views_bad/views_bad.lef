# Made-up abstract for the views bad case: ghost has no port in the database and dangling is missing
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  FOREIGN views_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  2 29 2.3 30 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  6 29 6.3 30 ;
    END
  END data_in
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  10 29 10.3 30 ;
    END
  END spare
  PIN unread
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  14 29 14.3 30 ;
    END
  END unread
  PIN ghost
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  18 29 18.3 30 ;
    END
  END ghost
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  22 29 22.3 30 ;
    END
  END data_out
  PIN loose_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  26 29 26.3 30 ;
    END
  END loose_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 5 30 7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 15 30 17 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 30 30 ;
  END
END views_bad

END LIBRARY
