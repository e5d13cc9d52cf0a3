# ============================================================================
# cell.lef : one core cell with a rail and a finger, for the cases
# ============================================================================
VERSION 5.8 ;
MACRO case_cell
  CLASS CORE ;
  SIZE 2 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.34 2 3.78 ;
        RECT 0.5 2.5 0.76 3.78 ;
    END
  END VDD
END case_cell
END LIBRARY
