/* Timing view of the check's self-test case in shift, written by hand */
library("case_shift_ss") {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5, 50");
    index_2("5, 50");
  }
  cell("case") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
      timing() {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("150"); }
      }
      timing() {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("140"); }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("12.5, 14.0", "13.0, 15.5");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("20.0, 19.0", "21.0, 20.5");
        }
      }
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 0.5;
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("210"); }
      }
    }
  }
}
