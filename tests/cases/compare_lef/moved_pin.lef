# Test input for scripts/compare_lef.py: data_out moved east by one M5 track (0.048 um).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO cmp_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cmp_block 0 0 ;
  SIZE 20.16 BY 30.24 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.000 0.000 3.600 30.240 ;
        RECT 12.800 0.000 14.400 30.240 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 7.400 0.000 9.000 30.240 ;
        RECT 18.200 0.000 19.800 30.240 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.080 30.156 10.104 30.240 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.160 0.070 12.192 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.288 0.070 12.320 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.088 0.000 5.112 0.084 ;
    END
  END data_out
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 20.090 18.240 20.160 18.272 ;
    END
  END valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.160 30.240 ;
    LAYER M5 ;
      RECT 0.200 0.200 19.960 30.040 ;
  END
END cmp_block

END LIBRARY
