/* ----------------------------------------------------------------------------
 * spec_ram.lib : one macro for every corner of the tests
 * ---------------------------------------------------------------------------- */

library (spec_ram) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  leakage_power_unit : "1nW";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  lu_table_template (ram_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80");
    index_2 ("1, 40");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 80");
    index_2 ("10, 80");
  }

  cell (spec_ram) {
    area : 351.12;
    cell_leakage_power : 1000.0;
    pin (CLK) {
      direction : input;
      capacitance : 2.0;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ( "30, 35", "32, 38" );
        }
        fall_constraint (check_2x2) {
          values ( "30, 35", "32, 38" );
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ( "10, 12", "11, 14" );
        }
        fall_constraint (check_2x2) {
          values ( "10, 12", "11, 14" );
        }
      }
    }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (ram_2x2) {
          values ( "218, 240", "225, 248" );
        }
        cell_fall (ram_2x2) {
          values ( "218, 240", "225, 248" );
        }
        rise_transition (ram_2x2) {
          values ( "20, 60", "24, 66" );
        }
        fall_transition (ram_2x2) {
          values ( "20, 60", "24, 66" );
        }
      }
    }
  }
}
