# ----------------------------------------------------------------------------
# synth.tcl : stock synthesis, netlist written without dont_touch
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth.tcl

# OpenROAD's Verilog reader takes dont_touch for an integer and stops on the
# RTL's "true". The marks are set again on the database before floorplan.
setattr -unset dont_touch
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
