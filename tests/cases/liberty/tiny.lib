/* ----------------------------------------------------------------------------
 * tiny.lib : small NLDM library in ns, pF and uW
 * ---------------------------------------------------------------------------- */

library (tiny_RVT_TT) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1uW";
  default_max_transition : 0.320;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.001, 0.01");
  }
  lu_table_template (load_first_2x2) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.01");
    index_2 ("0.01, 0.1");
  }
  lu_table_template (slew_by_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.01");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.01, 0.1");
    index_2 ("0.01, 0.1");
  }
  power_lut_template (power_2) {
    variable_1 : input_transition_time;
    index_1 ("0.01, 0.1");
  }
  cell (BUFx2_ASAP7_75t_R) {
area : 0.0729
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    leakage_power () {
      value : 0.1396;
      when : "(A * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0.1365;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 0.046;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ( \
            "0.010, 0.020", \
            "0.040, 0.050" \
          );
        }
        cell_fall (load_first_2x2) {
          values ("0.010, 0.030", "0.020, 0.040");
        }
        rise_transition (slew_by_load) {
          values ("0.010, 0.020");
        }
        fall_transition (delay_2x2) {
          index_1 ("0.01, 0.1");
          index_2 ("0.001, 0.01");
          values ("0.010, 0.020", "0.030, 0.040");
        }
      }
      internal_power () {
        related_pin : "A";
        rise_power (power_2) {
          values ("0.1, 0.2");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.0005;
      rise_capacitance_range (0.0004, 0.0005);
    }
  }
  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.0729;
    cell_leakage_power : 10.2;
    pin (A) { direction : input; capacitance : 0.0006; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.001; }
    pin (Y) { direction : output; function : "(A)"; }
  }
  cell (BUFx4f_ASAP7_75t_R) {
    area : 0.12;
    pin (A) { direction : input; capacitance : 0.001; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04;
    pin (A) { direction : input; capacitance : 0.0003; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.06;
    pin (A) { direction : input; capacitance : 0.0003; }
    pin (B) { direction : input; capacitance : 0.0003; }
    pin (Y) { direction : output; function : "!(A & B)"; }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.04;
    pin (H) { direction : output; function : "1"; }
  }
  cell (FILLER_ASAP7_75t_R) {
    area : 0.02;
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.03, 0.04", "0.05, 0.06"); }
        cell_fall (delay_2x2) { values ("0.03, 0.04", "0.05, 0.06"); }
      }
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.0005;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.0005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) { values ("0.005, 0.005", "0.005, 0.005"); }
        fall_constraint (constraint_2x2) { values ("0.006, 0.006", "0.006, 0.006"); }
      }
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (DHLx1_ASAP7_75t_R) {
    area : 0.2;
    pin (D) { direction : input; capacitance : 0.0005; }
    pin (CLK) { direction : input; capacitance : 0.0005; clock : true; }
    pin (Q) { direction : output; function : "IQ"; }
    latch (IQ,IQN) {
      data_in : "D";
      enable : "CLK";
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                H - - : - : N "; }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) { direction : output; state_function : "CLK & IQ"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.0005; }
    pin (ENA) { direction : input; capacitance : 0.0005; }
    pin (SE) { direction : input; capacitance : 0.0005; }
  }
}
