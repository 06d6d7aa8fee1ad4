# ----------------------------------------------------------------------------
# rdg_part_wide.lef: partition abstract 52 um wider than its layout
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdg_part
  FOREIGN rdg_part 0 0 ;
  CLASS BLOCK ;
  SIZE 1200 BY 1936.46 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.1 1935.74 583.3 1936.46 ;
    END
  END core_clk
END rdg_part

END LIBRARY
