library (shakuhachi_bank_typical) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  cell ("shakuhachi_bank") {
    area : 1.0;
  }
}
