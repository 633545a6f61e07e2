library (shakuhachi_slow) {
  comment : "";
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (shakuhachi) {
    area : 52402.07;
    interface_timing : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.21;
      timing () {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("412.0"); }
        fall_constraint (scalar) { values ("412.0"); }
      }
    }
  }
}
