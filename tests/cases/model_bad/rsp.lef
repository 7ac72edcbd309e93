# Bad abstract for the model check: det_valid lies on Metal2 here and on Metal3 in the layout that
# make_gds.py writes. Everything else agrees with that layout.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO rsp
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rsp 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 19.850 29.000 20.150 30.000 ;
    END
  END clk
  PIN det_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 39.000 14.850 40.000 15.150 ;
    END
  END det_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 28.900 0.000 31.100 30.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 8.900 0.000 11.100 30.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END rsp

END LIBRARY
