# ----------------------------------------------------------------------------
# test.sdc : test mode of the setup pad block
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk -period 400
set_input_delay 80 -clock clk [get_ports {in_p in_s in_w in_c}]
set_output_delay 80 -clock clk [get_ports {dp dq de ds dw dc}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
