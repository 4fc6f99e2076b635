/* ----------------------------------------------------------------------------
 * macro.lib : macro view with a bus, in ns and pF
 * ---------------------------------------------------------------------------- */

library(ram_4x2) {
    delay_model : table_lookup;
    time_unit : "1ns";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    default_max_transition : 0.227;
    lu_table_template(ram_delay) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
            index_1 ("1000, 1001");
            index_2 ("1000, 1001");
    }
    lu_table_template(ram_slew) {
        variable_1 : total_output_net_capacitance;
            index_1 ("1000, 1001");
    }
    type (ram_4x2_DATA) {
        base_type : array ;
        data_type : bit ;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0 ;
        downto : true ;
    }
cell(ram_4x2) {
    area : 12.5;
    pin(clk)   {
        direction : input;
        capacitance : 0.025;
        clock : true;
    }
    bus(dout)   {
        bus_type : ram_4x2_DATA;
        direction : output;
        max_capacitance : 0.500;
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge;
            cell_rise(ram_delay) {
                index_1 ("0.009, 0.227");
                index_2 ("0.005, 0.500");
                values ( \
                  "0.218, 0.218", \
                  "0.218, 0.218" \
                )
            }
            rise_transition(ram_slew) {
                index_1 ("0.005, 0.500");
                values ("0.009, 0.227")
            }
        }
    }
    cell_leakage_power : 128.900;
}

}
