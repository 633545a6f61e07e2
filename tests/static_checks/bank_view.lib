/* Test input: the clock pin of a partition timing view, with its clock tree path arcs */
library (shakuhachi_bank_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }
  cell (shakuhachi_bank) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 8.4;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("170,172,176,182");
        }
        cell_fall(template_2) {
          values("171,173,177,183");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("195,197,201,208");
        }
        cell_fall(template_2) {
          values("201,203,207,214");
        }
      }
    }
  }
}
