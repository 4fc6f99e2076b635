# ----------------------------------------------------------------------------
# test.sdc : test mode of the bench block
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk -period 400 [get_ports clk]
set_input_delay 80 -clock clk [get_ports din]
set_output_delay 80 -clock clk [get_ports {dout dout2 dout3}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_cells ram0]
set_timing_derate -late  1.10 -cell_delay [get_cells ram0]
