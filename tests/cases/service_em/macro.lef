# ============================================================================
# macro.lef : a macro with one supply strip per rail, for the cases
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
        RECT 2 0 4 16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal2 ;
        RECT 16 0 18 16 ;
    END
  END VSS
END case_macro
END LIBRARY
