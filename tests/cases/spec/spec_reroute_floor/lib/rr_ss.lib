/* ----------------------------------------------------------------------------
 * rr_ss.lib : slow corner INVx4 of the reroute floor block
 * ---------------------------------------------------------------------------- */

library (rr_SS) {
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

  cell (INVx4_ASAP7_75t_R) {
    area : 0.0875;
    cell_leakage_power : 0.1432;
    pin (A) {
      direction : input;
      capacitance : 1.140;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 92.16;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "12.00, 58.00", \
            "27.00, 73.00" \
          );
        }
        cell_fall (delay_2x2) {
          values ( \
            "12.00, 58.00", \
            "27.00, 73.00" \
          );
        }
        rise_transition (delay_2x2) {
          values ( \
            "15.00, 105.00", \
            "25.00, 115.00" \
          );
        }
        fall_transition (delay_2x2) {
          values ( \
            "15.00, 105.00", \
            "25.00, 115.00" \
          );
        }
      }
    }
  }
}
