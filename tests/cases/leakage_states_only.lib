library (leakage_states_only) {
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  cell (KEEPERx1) {
    area : 0.0729;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    leakage_power () {
      value : 140.0;
      when : "(A * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 130.0;
      when : "(!A * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
