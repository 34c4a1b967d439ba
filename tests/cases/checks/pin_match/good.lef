# ----------------------------------------------------------------
# good.lef
# Exchange pins at matching offsets
# ----------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_demo
  FOREIGN pin_demo 0 0 ;
  CLASS BLOCK ;
  SIZE 10.044 BY 8.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END clk
  PIN xl_din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.072 0.24 3.096 ;
    END
  END xl_din[0]
  PIN xl_dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.456 0.24 3.480 ;
    END
  END xl_dout[0]
  PIN xr_din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 3.456 10.044 3.480 ;
    END
  END xr_din[0]
  PIN xr_dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 3.072 10.044 3.096 ;
    END
  END xr_dout[0]
  PIN xl_din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.840 0.24 3.864 ;
    END
  END xl_din[1]
  PIN xl_dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.224 0.24 4.248 ;
    END
  END xl_dout[1]
  PIN xr_din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 4.224 10.044 4.248 ;
    END
  END xr_din[1]
  PIN xr_dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 3.840 10.044 3.864 ;
    END
  END xr_dout[1]
  PIN xl_din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.608 0.24 4.632 ;
    END
  END xl_din[2]
  PIN xl_dout[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.24 5.016 ;
    END
  END xl_dout[2]
  PIN xr_din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 4.992 10.044 5.016 ;
    END
  END xr_din[2]
  PIN xr_dout[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.804 4.608 10.044 4.632 ;
    END
  END xr_dout[2]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.016 0.531 2.136 7.569 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 10.044 8.1 ;
  END
END pin_demo

END LIBRARY
