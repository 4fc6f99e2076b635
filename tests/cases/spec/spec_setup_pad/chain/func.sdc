# ----------------------------------------------------------------------------
# func.sdc : func mode of the setup pad chain
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk -period 400
set_input_delay 80 -clock clk [get_ports {in_p in_w}]
set_output_delay 80 -clock clk [get_ports {dp d1 d2 d3 d4 dw}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
