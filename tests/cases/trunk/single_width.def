# ============================================================================
# single_width.def : trunk with a single-width Metal5 segment
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal5 ( -1000 -200 ) ( 1000 200 )
        + FIXED ( 1000 10000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 2000 10000 ) ( 40000 * )
      NEW Metal5 TAPER ( 40000 10000 ) ( 60000 * ) ;
END NETS
END DESIGN
