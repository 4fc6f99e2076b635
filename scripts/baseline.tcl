# ----------------------------------------------------------------------------
# baseline.tcl : stock power recovery and ECO reroute on the start
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc baseline_report {label} {
  puts "baseline: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_power -corner slow
}

# Load
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASELINE_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BASELINE_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Extracted start
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
baseline_report "start"

# Cells before recovery
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Power recovery
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -verbose
detailed_placement
check_placement -verbose

# ECO route
# The detailed router does not repair a routed block in place here: with the
# old wires kept it stopped with shorts everywhere. Every signal wire goes, the
# global routes stay, and the detailed router runs as in the flow.
global_route -end_incremental
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    incr changed
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "baseline: $changed cells changed, $destroyed nets to route again"
detailed_route \
  -output_drc $::env(REPORTS_DIR)/6_0_baseline_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extracted baseline
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_baseline.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_baseline.spef
}
baseline_report "after recovery"
