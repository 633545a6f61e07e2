library (shakuhachi_bank_fast) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell ("shakuhachi_bank") {
    area : 1.0;
  }
}
