# ============================================================================
# signal.def : one data net from a buffer to two loads, for the cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 3 ;
    - u_drive case_buf + PLACED ( 9000 4000 ) N ;
    - u_load case_buf + PLACED ( 59000 4000 ) N ;
    - u_far case_buf + PLACED ( 29000 12000 ) N ;
END COMPONENTS
NETS 3 ;
    - data_net ( u_drive X ) ( u_load A ) ( u_far A ) + USE SIGNAL
      + ROUTED Metal1 ( 10000 5000 ) ( 30000 * ) Via1_XX
      NEW Metal2 ( 30000 5000 ) ( * 13000 )
      NEW Metal1 ( 30000 5000 ) ( 60000 * ) ;
    - spare_out ( u_load X ) + USE SIGNAL ;
    - clk_net ( u_far X ) + USE CLOCK ;
END NETS
END DESIGN
