/* ----------------------------------------------------------------------------
 * spec_ff.lib : fast corner cells for the specification tests
 * ---------------------------------------------------------------------------- */

library (spec_FF) {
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
    cell_leakage_power : 0.1815;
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
            "19.71, 103.95", \
            "29.16, 113.40" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "19.71, 103.95", \
            "29.16, 113.40" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "12.42, 180.90", \
            "18.72, 187.20" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "12.42, 180.90", \
            "18.72, 187.20" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1021;
    cell_leakage_power : 0.3126;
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
            "21.33, 63.45", \
            "30.78, 72.90" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "21.33, 63.45", \
            "30.78, 72.90" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "10.26, 94.50", \
            "16.56, 100.80" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "10.26, 94.50", \
            "16.56, 100.80" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_R) {
    area : 0.0583;
    cell_leakage_power : 0.1330;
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
            "8.19, 64.35", \
            "17.64, 73.80" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "8.19, 64.35", \
            "17.64, 73.80" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "10.98, 123.30", \
            "17.28, 129.60" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "10.98, 123.30", \
            "17.28, 129.60" \
          );
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    cell_leakage_power : 1.7441;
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
            "15.77, 83.16", \
            "23.33, 90.72" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "15.77, 83.16", \
            "23.33, 90.72" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "9.94, 144.72", \
            "14.98, 149.76" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "9.94, 144.72", \
            "14.98, 149.76" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.1021;
    cell_leakage_power : 3.0521;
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
            "17.06, 50.76", \
            "24.62, 58.32" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "17.06, 50.76", \
            "24.62, 58.32" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "8.21, 75.60", \
            "13.25, 80.64" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "8.21, 75.60", \
            "13.25, 80.64" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_L) {
    area : 0.0583;
    cell_leakage_power : 1.2630;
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
            "6.55, 51.48", \
            "14.11, 59.04" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "6.55, 51.48", \
            "14.11, 59.04" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "8.78, 98.64", \
            "13.82, 103.68" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "8.78, 98.64", \
            "13.82, 103.68" \
          );
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.0729;
    cell_leakage_power : 17.6996;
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
            "13.14, 69.30", \
            "19.44, 75.60" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "13.14, 69.30", \
            "19.44, 75.60" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "8.28, 120.60", \
            "12.48, 124.80" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "8.28, 120.60", \
            "12.48, 124.80" \
          );
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_SL) {
    area : 0.1021;
    cell_leakage_power : 30.9760;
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
            "14.22, 42.30", \
            "20.52, 48.60" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "14.22, 42.30", \
            "20.52, 48.60" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "6.84, 63.00", \
            "11.04, 67.20" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "6.84, 63.00", \
            "11.04, 67.20" \
          );
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_SL) {
    area : 0.0583;
    cell_leakage_power : 13.1667;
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
            "5.46, 42.90", \
            "11.76, 49.20" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "5.46, 42.90", \
            "11.76, 49.20" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "7.32, 82.20", \
            "11.52, 86.40" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "7.32, 82.20", \
            "11.52, 86.40" \
          );
        }
      }
    }
  }
}
