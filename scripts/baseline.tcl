# ----------------------------------------------------------------------------
# baseline.tcl : stock power recovery and ECO reroute on the start
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc baseline_report {label} {
  puts "baseline: $label"
  foreach corner $::env(CORNERS) {
    report_worst_slack -max -corner $corner -digits 1
    report_worst_slack -min -corner $corner -digits 1
    report_tns -corner $corner -digits 1
  }
  report_power -corner slow
}

# Load
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASELINE_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(IMGPIPE_SDC)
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

# Nets of changed cells
# A flavor swap keeps every pin, so only resized or moved cells lose the
# wires on their nets.
set swapped 0
set moved 0
set destroyed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    incr swapped
  }
  set same_footprint [expr {[string map {_SL "" _L "" _R ""} $new_master] eq [string map {_SL "" _L "" _R ""} $master]}]
  if {$same_footprint && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "baseline: $swapped cells changed, $moved resized or moved, $destroyed nets to reroute"

# ECO route
global_route -end_incremental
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
