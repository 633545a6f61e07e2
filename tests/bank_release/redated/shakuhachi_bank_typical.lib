library (shakuhachi_bank_typical) {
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
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,307.252");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,307.252");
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
      capacitance : 11.1486;
      rise_capacitance : 11.148643;
      rise_capacitance_range (10.846137, 11.148643);
      fall_capacitance : 11.148362;
      fall_capacitance_range (10.840963, 11.148362);
      max_transition : 307.25183;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("63.84,63.8,63.69,63.38,62.29,59.9,56.55,51.45");
        }
        fall_constraint(template_1) {
 values("57.24,57.29,57.38,57.67,58.64,60.83,64.18,69.42");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("739.15082");
        }
        fall_constraint(scalar) {
          values("739.15082");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("149.21,151,152.74,156.07,161.84,171.26,184.97,202.54");
        }
        cell_fall(template_2) {
 values("152.56,154.4,156.24,159.88,166.74,178.63,195.72,218.32");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("171.01,172.8,174.52,177.86,183.6,193.06,206.95,224.84");
        }
        cell_fall(template_2) {
 values("177.9,179.74,181.57,185.2,191.97,203.68,220.92,243.98");
        }
      }
    }
  }
}
