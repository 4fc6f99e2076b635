# ----------------------------------------------------------------------------
# grt_post.tcl : design rules repaired again after power recovery
# ----------------------------------------------------------------------------

# The stock power recovery runs after the last repair_design and can leave a
# net over its slew limit. The design rules are repaired once more on the
# global routes, as the flow does before.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
