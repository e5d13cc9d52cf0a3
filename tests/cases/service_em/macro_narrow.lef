# ============================================================================
# macro_narrow.lef : a macro with supply strips of 0.3 um, for the cases
# ============================================================================
VERSION 5.8 ;
MACRO case_macro
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal2 ;
        RECT 2.85 0 3.15 16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal2 ;
        RECT 16.85 0 17.15 16 ;
    END
  END VSS
END case_macro
END LIBRARY
