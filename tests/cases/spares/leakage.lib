/* leakage.lib    Two cells' leakage for the spare report's test */
library (spare_case) {
  leakage_power_unit : "1pW";
  cell (INVx2_ASAP7_75t_R) {
    area : 0.05832;
    leakage_power () {
      value : 97.9846;
      when : "(A * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 106.651;
      when : "(!A * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      when : "(!A * Y)";
      related_pg_pin : VSS;
    }
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.3645;
    leakage_power () {
      value : 10;
      when : "(!CLK * !D * QN)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 20;
      when : "(!CLK * !D * !QN)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 50;
      when : "(CLK * D * QN)";
      related_pg_pin : VDD;
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
}
