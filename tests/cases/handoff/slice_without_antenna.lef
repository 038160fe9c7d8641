VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bf_slice
  FOREIGN bf_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 2150 BY 1820 ;
  PIN bin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  239.42 1819.28 239.62 1820 ;
    END
  END bin_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal4 ;
        RECT  245.66 1819.28 245.86 1820 ;
    END
  END clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  137.66 1819.28 137.86 1820 ;
    END
  END test_mode
  PIN wgt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5328 ;
    PORT
      LAYER Metal4 ;
        RECT  299.42 1819.28 299.62 1820 ;
    END
  END wgt_valid
END bf_slice
END LIBRARY
