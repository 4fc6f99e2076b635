# ----------------------------------------------------------------------------
# test.sdc : test mode of the reroute floor block
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk -period 400
set_input_delay 80 -clock clk [get_ports {in_t in_l in_w}]
set_output_delay 80 -clock clk [get_ports {dt dx ds db dl dw}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
