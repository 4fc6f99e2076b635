# ----------------------------------------------------------------------------
# grt_post.tcl : setup and design rules repaired after power recovery
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing

# The stock power recovery can leave a net over its slew limit (a reset
# tree's INVx4 was cut to INVx1), so the design rules are repaired once more
# on the global routes, as the flow does before.
repair_design_helper

# The stock power recovery takes no setup margin. On the full-size block it
# took the 53.5 ps that repair had reached down to 26.9 ps, and the routed
# block ended below the setup window, so setup is repaired once more.
repair_timing_helper -setup

detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
