# ============================================================================
# grid.def : two rails, two straps and one macro, for the cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN service_grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via1_4x4 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 1 ;
    - u_macro case_macro + FIXED ( 70000 2000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -2000 ) ( 1000 2000 )
        + FIXED ( 50000 18000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -1000 -2000 ) ( 1000 2000 )
        + FIXED ( 30000 18000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 2000 + SHAPE FOLLOWPIN ( 0 10000 ) ( 90000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_4x4
      NEW Metal1 0 + SHAPE STRIPE ( 73000 10000 ) via1_4x4 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 2000 + SHAPE FOLLOWPIN ( 0 4000 ) ( 90000 4000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 4000 ) via1_4x4
      NEW Metal1 0 + SHAPE STRIPE ( 87000 4000 ) via1_4x4 ;
END SPECIALNETS
END DESIGN
