library (shakuhachi_bank_slow) {
  comment : "";
  date : "Mon Mar  2 09:15:00 2026" ;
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,307.436");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,307.436");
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
      capacitance : 11.0657;
      rise_capacitance : 11.065713;
      rise_capacitance_range (10.764706, 11.065713);
      fall_capacitance : 11.065283;
      fall_capacitance_range (10.756995, 11.065283);
      max_transition : 307.43600;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("96.51,96.56,96.61,96.61,96.39,95.53,93.43,91.94");
        }
        fall_constraint(template_1) {
 values("88.75,88.71,88.69,88.67,88.84,89.63,91.72,93.37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1039.61401");
        }
        fall_constraint(scalar) {
          values("1039.61401");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("212.92,214.74,216.6,220.46,227.58,240,259.02,284.82");
        }
        cell_fall(template_2) {
 values("219.98,221.75,223.58,227.42,234.74,247.96,269.04,296.35");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("239.21,241.03,242.9,246.75,253.85,266.2,285.17,310.96");
        }
        cell_fall(template_2) {
 values("253.39,255.16,257.01,260.84,268.13,281.32,302.43,329.88");
        }
      }
    }
  }
}
