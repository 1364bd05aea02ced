VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.1 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.084 4.056 ;
    END
  END clk_core
  PIN feed_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.552 0.084 3.576 ;
    END
  END feed_valid
  PIN merged_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.28 0 5.304 0.084 ;
    END
  END merged_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.728 0.684 2.136 7.416 ;
        RECT  7.104 0.684 7.512 5.046 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     POLYGON 0 0 0 8.1 6.48 8.1 6.48 5.4 10.8 5.4 10.8 0 ;
    LAYER M2 ;
     POLYGON 0 0 0 8.1 6.48 8.1 6.48 5.4 10.8 5.4 10.8 0 ;
  END
END small_block
END LIBRARY
