/* ----------------------------------------------------------------------------
 * spec_reg.lib : registers of the revert tests, every corner
 * ---------------------------------------------------------------------------- */

library (spec_reg) {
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
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 80");
    index_2 ("10, 80");
  }

  cell (DFFx1_ASAP7_75t_SL) {
    area : 0.2916;
    cell_leakage_power : 12.5;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.62;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.55;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ( "12, 15", "14, 18" );
        }
        fall_constraint (check_2x2) {
          values ( "12, 15", "14, 18" );
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ( "4, 5", "5, 7" );
        }
        fall_constraint (check_2x2) {
          values ( "4, 5", "5, 7" );
        }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 46.08;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ( "40, 150", "48, 160" );
        }
        cell_fall (delay_2x2) {
          values ( "40, 150", "48, 160" );
        }
        rise_transition (delay_2x2) {
          values ( "18, 260", "24, 270" );
        }
        fall_transition (delay_2x2) {
          values ( "18, 260", "24, 270" );
        }
      }
    }
  }
}
