library (shakuhachi_bank_fast) {
  comment : "";
  date : "Mon May 11 17:40:30 2026" ;
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,306.958");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,306.958");
  }
  cell ("shakuhachi_bank") {
    area : 5515.357;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 11.2809;
      rise_capacitance : 11.277923;
      rise_capacitance_range (10.974803, 11.277923);
      fall_capacitance : 11.280932;
      fall_capacitance_range (10.970853, 11.280932);
      max_transition : 306.95804;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("45.79,45.62,45.35,44.78,43.56,41.31,37.5,31.24");
        }
        fall_constraint(template_1) {
 values("42.58,42.74,42.94,43.48,44.5,46.53,50.17,56.49");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("580.10181");
        }
        fall_constraint(scalar) {
          values("580.10181");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("111.96,113.54,115.01,117.68,122.03,128.71,137.94,149.03");
        }
        cell_fall(template_2) {
 values("113.79,115.54,117.24,120.48,125.97,134.8,147.79,165.22");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("134.54,136.12,137.54,140.19,144.43,151,160.14,171.29");
        }
        cell_fall(template_2) {
 values("138.64,140.39,142.04,145.27,150.69,159.41,172.29,189.75");
        }
      }
    }
  }
}
