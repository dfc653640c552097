/* Bad-input cases of scripts/compare_views.py: a released view of two pins, written by hand, the delay tables on a finer index with the same values */
library(case) {
  lu_table_template(hold_table) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10, 40");
    index_2("10, 40");
  }
  lu_table_template(delay_table) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10, 25, 40");
    index_2("1, 8");
  }
  cell(case) {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(hold_table) {
 values("10.0,11.0",\
 "12.0,13.0");
        }
        fall_constraint(hold_table) {
 values("9.0,10.0",\
 "11.0,12.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
 values("100.0,110.0",\
 "102.5,112.5",\
 "105.0,115.0");
        }
        cell_fall(delay_table) {
 values("101.0,111.0",\
 "103.5,113.5",\
 "106.0,116.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
 values("104.0,114.0",\
 "106.5,116.5",\
 "109.0,119.0");
        }
        cell_fall(delay_table) {
 values("105.0,115.0",\
 "107.5,117.5",\
 "110.0,120.0");
        }
      }
    }
  }
}
