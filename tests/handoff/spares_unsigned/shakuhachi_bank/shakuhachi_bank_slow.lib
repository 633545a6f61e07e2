library (shakuhachi_bank_slow) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("shakuhachi_bank") {
    area : 1.0;
  }
}
