VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO raffia_dpd
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN raffia_dpd 0 0 ;
  SIZE 232.2 BY 58.05 ;
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.16 0.084 32.184 ;
    END
  END apb_paddr[3]
  PIN clk_dpd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.032 0.084 28.056 ;
    END
  END clk_dpd
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.36 0.084 27.384 ;
      LAYER M5 ;
        RECT 0.048 27.336 0.072 27.408 ;
    END
  END scan_en
  PIN dac_i0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.116 52.128 232.2 52.152 ;
    END
  END dac_i0[0]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 232.176 39.96 232.2 40.176 ;
    END
  END dac_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 225.68 0 227.28 58.05 ;
        RECT 9.68 0 11.28 58.05 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 220.28 0 221.88 58.05 ;
        RECT 4.28 0 5.88 58.05 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M2 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M3 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M4 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M5 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M6 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M7 ;
      RECT 0 0 232.2 58.05 ;
    LAYER M8 ;
      RECT 0 0 232.2 58.05 ;
  END
END raffia_dpd

END LIBRARY
