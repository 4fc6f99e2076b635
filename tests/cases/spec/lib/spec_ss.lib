/* ----------------------------------------------------------------------------
 * spec_ss.lib : slow corner cells for the specification tests
 * ---------------------------------------------------------------------------- */

library (spec_SS) {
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
    cell_leakage_power : 0.0977;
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
            "32.85, 173.25", \
            "48.60, 189.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "32.85, 173.25", \
            "48.60, 189.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "20.70, 301.50", \
            "31.20, 312.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "20.70, 301.50", \
            "31.20, 312.00" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1021;
    cell_leakage_power : 0.1683;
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
            "35.55, 105.75", \
            "51.30, 121.50" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "35.55, 105.75", \
            "51.30, 121.50" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "17.10, 157.50", \
            "27.60, 168.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "17.10, 157.50", \
            "27.60, 168.00" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_R) {
    area : 0.0583;
    cell_leakage_power : 0.0716;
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
            "13.65, 107.25", \
            "29.40, 123.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "13.65, 107.25", \
            "29.40, 123.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "18.30, 205.50", \
            "28.80, 216.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "18.30, 205.50", \
            "28.80, 216.00" \
          );
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    cell_leakage_power : 0.9391;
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

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.1021;
    cell_leakage_power : 1.6435;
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

  cell (INVx2_ASAP7_75t_L) {
    area : 0.0583;
    cell_leakage_power : 0.6800;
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

  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.0729;
    cell_leakage_power : 9.5306;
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
            "21.90, 115.50", \
            "32.40, 126.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "21.90, 115.50", \
            "32.40, 126.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "13.80, 201.00", \
            "20.80, 208.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "13.80, 201.00", \
            "20.80, 208.00" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_SL) {
    area : 0.1021;
    cell_leakage_power : 16.6794;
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
            "23.70, 70.50", \
            "34.20, 81.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "23.70, 70.50", \
            "34.20, 81.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "11.40, 105.00", \
            "18.40, 112.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "11.40, 105.00", \
            "18.40, 112.00" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_SL) {
    area : 0.0583;
    cell_leakage_power : 7.0897;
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
            "9.10, 71.50", \
            "19.60, 82.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "9.10, 71.50", \
            "19.60, 82.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "12.20, 137.00", \
            "19.20, 144.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "12.20, 137.00", \
            "19.20, 144.00" \
          );
        }
      }
    }
  }
}
