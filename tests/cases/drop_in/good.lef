# The reference written otherwise, with other obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO raffia_dpd
  CLASS BLOCK ;
  FOREIGN raffia_dpd 0 0 ;
  ORIGIN 0.000 0.000 ;
  SIZE 232.2000 BY 58.0500 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 4.28 0 5.88 58.05 ;
        RECT 220.28 0 221.88 58.05 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 9.68 58.05 11.28 0 ;
        RECT 225.68 0 227.28 58.05 ;
    END
  END VDD
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 232.176 39.960 232.200 40.176 ;
    END
  END dac_valid
  PIN dac_i0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.1160 52.1280 232.2000 52.1520 ;
    END
  END dac_i0[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.048 27.336 0.072 27.408 ;
      LAYER M4 ;
        RECT 0 27.36 0.084 27.384 ;
    END
  END scan_en
  PIN clk_dpd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.032 0.084 28.056 ;
    END
  END clk_dpd
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0001 31.9684 0.0838 31.9916 ;
    END
  END apb_paddr[3]
  OBS
    LAYER M1 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M2 ;
      RECT 0 0 116.1 58.05 ;
    LAYER M3 ;
      RECT 0 0 232.2 58.05 ;
  END
END raffia_dpd

END LIBRARY
