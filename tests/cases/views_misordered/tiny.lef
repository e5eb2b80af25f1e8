VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_top
  FOREIGN tiny_top 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 7.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 7.476 5.4 7.56 ;
    END
  END clk
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 3.768 10.8 3.792 ;
    END
  END m_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.768 0.084 3.792 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.96 0.084 3.984 ;
    END
  END s_axis_tdata[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.7 0.5 3.5 7.06 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.0 0.5 4.8 7.06 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M2 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M3 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M4 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M5 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M6 ;
     RECT  0 0 10.8 7.56 ;
    LAYER M7 ;
     RECT  0 0 10.8 7.56 ;
  END
END tiny_top
END LIBRARY
