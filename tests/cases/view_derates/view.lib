/* A timing view of two inputs in the form that write_timing_model writes,
   for the checks of flow/scripts/view_derates.py (make view-derates-bad) */
library (view_derates_case) {
  time_unit : "1ns";
  cell ("block") {
    pin("clk") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("din") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.20926");
        }
        fall_constraint(scalar) {
          values("-0.18332");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.30510");
        }
        fall_constraint(scalar) {
          values("0.27493");
        }
      }
    }
    bus("bus") {
      direction : input;
      pin("bus[0]") {
        direction : input;
        capacitance : 0.0040;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("-0.05939");
          }
        }
      }
    }
  }
}
