/* case.lib : one buffer with its input capacitance, for the cases */
library (case) {
  capacitive_load_unit (1, pf) ;
  cell (case_buf) {
    pin (A) {
      direction : input ;
      capacitance : 0.002 ;
    }
    pin (X) {
      direction : output ;
    }
  }
}
