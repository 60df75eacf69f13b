/* Own input for flow/forwarded_arcs.py: fclk from lclk as write_timing_model writes an inverted clock,
   an edge arc of each sense with one physical table each. Written for this project. */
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
      timing() {
        related_pin : "lclk";
        timing_type : falling_edge;
        cell_rise(scalar) {
          values("250.6");
        }
        rise_transition(scalar) {
          values("17.5");
        }
        cell_fall(scalar) {
          values("-94.6");
        }
        fall_transition(scalar) {
          values("17.2");
        }
      }
    }
  }
}
