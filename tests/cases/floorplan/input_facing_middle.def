# ============================================================================
# input_facing_middle.def : west input between the middle macro's halo lines
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beacon_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1459680 733320 ) ;
ROW ROW_39 CoreSite 3840 151200 N DO 3025 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_state0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 608580 ) N ;
    - u_message RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1039200 608580 ) N ;
    - u_state1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 306180 ) N ;
    - u_state2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 3780 ) FS ;
    - u_schedule RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1039200 3780 ) FS ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 400000 151200 ) N ;
    - f0 sg13g2_sdfrbp_1 + PLACED ( 420000 151200 ) N ;
    - f1 sg13g2_sdfrbp_1 + PLACED ( 440000 151200 ) N ;
    - f2 sg13g2_sdfrbp_1 + PLACED ( 420000 154980 ) FS ;
    - f3 sg13g2_sdfrbp_1 + PLACED ( 440000 154980 ) FS ;
    - b0 sg13g2_buf_1 + PLACED ( 460000 154980 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -362880 ) ( 2000 362880 )
        + FIXED ( 100000 366660 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -362880 ) ( 2000 362880 )
        + FIXED ( 140000 366660 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1000 -200 ) ( 1000 200 )
        + FIXED ( 1000 364980 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200340 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 201180 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 440340 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 501060 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1459320 202020 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1459320 202860 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK ;
    - rst_core_n ( PIN rst_core_n ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SCE ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - f0_q ( f0 Q ) ( f1 SCD ) ( f1 D ) ( u_gate GATE ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 Q ) ( f0 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 A ) + USE SIGNAL ;
    - b0_x ( b0 X ) ( f2 SCD ) + USE SIGNAL ;
    - f2_q ( f2 Q ) ( f3 SCD ) ( f3 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 Q ) ( f2 D ) + USE SIGNAL ;
END NETS
END DESIGN
