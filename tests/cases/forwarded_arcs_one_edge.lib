/* Bad input for flow/forwarded_arcs.py: the output fclk has only a rising_edge arc from lclk, so the
   script must stop rather than write a view with half of the forwarded clock. Written for this project. */
library (forwarded_arcs_case) {
  cell (case) {
    pin("lclk") {
      direction : input;
      clock : true;
    }
    pin("fclk") {
      direction : output;
      timing() {
        related_pin : "lclk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("4.6");
        }
        rise_transition(scalar) {
          values("17.5");
        }
        cell_fall(scalar) {
          values("252.3");
        }
        fall_transition(scalar) {
          values("17.2");
        }
      }
    }
  }
}
