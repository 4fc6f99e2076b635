/* ----------------------------------------------------------------------------
 * spec_tt.lib : typical corner cells for the specification tests
 * ---------------------------------------------------------------------------- */

library (spec_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  leakage_power_unit : "1nW";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  default_max_transition : 320;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80");
    index_2 ("1, 40");
  }

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729;
    cell_leakage_power : 0.1396;
    pin (A) {
      direction : input;
      capacitance : 0.475;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "26.28, 138.60", \
            "38.88, 151.20" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "26.28, 138.60", \
            "38.88, 151.20" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "16.56, 241.20", \
            "24.96, 249.60" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "16.56, 241.20", \
            "24.96, 249.60" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1021;
    cell_leakage_power : 0.2405;
    pin (A) {
      direction : input;
      capacitance : 0.522;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "28.44, 84.60", \
            "41.04, 97.20" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "28.44, 84.60", \
            "41.04, 97.20" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "13.68, 126.00", \
            "22.08, 134.40" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "13.68, 126.00", \
            "22.08, 134.40" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_R) {
    area : 0.0583;
    cell_leakage_power : 0.1023;
    pin (A) {
      direction : input;
      capacitance : 0.570;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "10.92, 85.80", \
            "23.52, 98.40" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "10.92, 85.80", \
            "23.52, 98.40" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "14.64, 164.40", \
            "23.04, 172.80" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "14.64, 164.40", \
            "23.04, 172.80" \
          );
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    cell_leakage_power : 1.3416;
    pin (A) {
      direction : input;
      capacitance : 0.485;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "21.02, 110.88", \
            "31.10, 120.96" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "21.02, 110.88", \
            "31.10, 120.96" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "13.25, 192.96", \
            "19.97, 199.68" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "13.25, 192.96", \
            "19.97, 199.68" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.1021;
    cell_leakage_power : 2.3478;
    pin (A) {
      direction : input;
      capacitance : 0.533;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "22.75, 67.68", \
            "32.83, 77.76" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "22.75, 67.68", \
            "32.83, 77.76" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "10.94, 100.80", \
            "17.66, 107.52" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "10.94, 100.80", \
            "17.66, 107.52" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_L) {
    area : 0.0583;
    cell_leakage_power : 0.9715;
    pin (A) {
      direction : input;
      capacitance : 0.582;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "8.74, 68.64", \
            "18.82, 78.72" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "8.74, 68.64", \
            "18.82, 78.72" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "11.71, 131.52", \
            "18.43, 138.24" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "11.71, 131.52", \
            "18.43, 138.24" \
          );
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.0729;
    cell_leakage_power : 13.6151;
    pin (A) {
      direction : input;
      capacitance : 0.500;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "17.52, 92.40", \
            "25.92, 100.80" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "17.52, 92.40", \
            "25.92, 100.80" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "11.04, 160.80", \
            "16.64, 166.40" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "11.04, 160.80", \
            "16.64, 166.40" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_SL) {
    area : 0.1021;
    cell_leakage_power : 23.8277;
    pin (A) {
      direction : input;
      capacitance : 0.550;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "18.96, 56.40", \
            "27.36, 64.80" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "18.96, 56.40", \
            "27.36, 64.80" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "9.12, 84.00", \
            "14.72, 89.60" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "9.12, 84.00", \
            "14.72, 89.60" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_SL) {
    area : 0.0583;
    cell_leakage_power : 10.1282;
    pin (A) {
      direction : input;
      capacitance : 0.600;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "7.28, 57.20", \
            "15.68, 65.60" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "7.28, 57.20", \
            "15.68, 65.60" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "9.76, 109.60", \
            "15.36, 115.20" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "9.76, 109.60", \
            "15.36, 115.20" \
          );
        }
      }
    }
  }
}
