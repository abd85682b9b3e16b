/* a timing view of the ECO written under its hand-off name */
library (vdec_top_eco1_slow) {
  time_unit : "1ps" ;
  cell ("vdec_top_eco1") {
    area : 75353.0 ;
    pin ("core_clk") {
      direction : input ;
      clock : true ;
    }
  }
}
