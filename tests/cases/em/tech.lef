# ============================================================================
# tech.lef : three layers with the kit's current figures, for the cases
# ============================================================================
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  RESISTANCE RPERSQ 0.135 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  RESISTANCE 20 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2

VIA Via1_XX DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via1_XX

END LIBRARY
