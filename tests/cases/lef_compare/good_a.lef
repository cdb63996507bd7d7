VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

MACRO lookup_stub
  FOREIGN lookup_stub 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 12.42 BY 24.3 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 6.192 24.216 6.216 24.3 ;
    END
  END core_clk
  PIN hdr_group[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.208 0 2.232 0.084 ;
    END
  END hdr_group[0]
  PIN hdr_group[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.304 0 2.328 0.084 ;
    END
  END hdr_group[1]
  PIN mask_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.6 24.216 9.624 24.3 ;
      LAYER M4 ;
        POLYGON 9.6 24.0 9.72 24.0 9.72 24.3 9.6 24.3 ;
    END
  END mask_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 20.633 11.34 20.921 ;
        RECT 1.08 10.633 11.34 10.921 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 20.249 11.34 20.537 ;
        RECT 1.08 10.249 11.34 10.537 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 12.42 24.3 ;
    LAYER M2 ;
     RECT 0 0 12.42 24.3 ;
    LAYER M3 ;
     RECT 0 0 12.42 24.3 ;
    LAYER M4 ;
     RECT 0 0 9.5 24.3 ;
     RECT 9.8 0 12.42 24.3 ;
  END
END lookup_stub
END LIBRARY
