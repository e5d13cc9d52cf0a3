# ============================================================================
# clock.def : one clock net from a buffer to a buffer, for the cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 2 ;
    - u_drive case_buf + PLACED ( 9000 4000 ) N ;
    - u_load case_buf + PLACED ( 59000 4000 ) N ;
END COMPONENTS
NETS 1 ;
    - clk_net ( u_drive X ) ( u_load A ) + USE CLOCK
      + ROUTED Metal1 ( 10000 5000 ) ( 30000 * ) Via1_XX
      NEW Metal2 ( 30000 5000 ) ( * 8000 )
      NEW Metal1 ( 30000 5000 ) ( 60000 * ) ;
END NETS
END DESIGN
