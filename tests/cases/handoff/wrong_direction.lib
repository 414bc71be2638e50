library (zvc_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("zvc_case") {
    area : 100.0;
    is_macro_cell : true;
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
      capacitance : 1.0;
    }
    pin("scan_en") {
      direction : output;
      capacitance : 1.0;
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("50,60");
        }
        cell_fall(template_1) {
          values("50,60");
        }
        rise_transition(template_1) {
          values("10,20");
        }
        fall_transition(template_1) {
          values("10,20");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("50,60");
        }
        cell_fall(template_1) {
          values("50,60");
        }
        rise_transition(template_1) {
          values("10,20");
        }
        fall_transition(template_1) {
          values("10,20");
        }
      }
    }
    }
  }
}
