/* ===========================================================================
   macro.lib : clock-pin states of a small test macro
   =========================================================================== */
library (pricing_case) {
  leakage_power_unit : "1nW" ;
  cell (RAM) {
    cell_leakage_power : 100.0 ;
    pin (A_MEN) { direction : input ; }
    pin (A_WEN) { direction : input ; }
    pin (A_REN) { direction : input ; }
    pin (A_CLK) {
      direction : input ;
      clock : true ;
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN" ;
        rise_power ("scalar") { values (50.0) ; }
        fall_power ("scalar") { values (0.0) ; }
      }
      internal_power () {
        when : "A_MEN & A_WEN & !A_REN" ;
        rise_power ("scalar") { values (60.0) ; }
        fall_power ("scalar") { values (0.0) ; }
      }
      internal_power () {
        when : "A_MEN & A_WEN & A_REN" ;
        rise_power ("scalar") { values (70.0) ; }
        fall_power ("scalar") { values (0.0) ; }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & !A_REN" ;
        rise_power ("scalar") { values (0.0) ; }
        fall_power ("scalar") { values (0.0) ; }
      }
      internal_power () {
        when : "!A_MEN" ;
        rise_power ("scalar") { values (0.5) ; }
        fall_power ("scalar") { values (0.0) ; }
      }
    }
  }
}
