VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ofi_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 159.03 BY 139.59 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.503 139.090 79.527 139.590 ;
    END
  END clk
END ofi_slice

MACRO ofi_stitch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 62.154 BY 272.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.065 271.660 31.089 272.160 ;
    END
  END clk
END ofi_stitch

END LIBRARY
