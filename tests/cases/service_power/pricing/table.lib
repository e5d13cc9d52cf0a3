/* ===========================================================================
   table.lib : test macro with a read energy table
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
        rise_power ("energy_by_slew") { index_1 ("0.01, 0.4") ; values ("49.0, 51.0") ; }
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
