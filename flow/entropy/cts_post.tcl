# ----------------------------------------------------------------------------
# cts_post.tcl : port budgets and timing repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock muxes
foreach name $::entropy_dont_touch {
  [$block findInst $name] setDoNotTouch 1
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(ENTROPY_SDC)
set_propagated_clock [all_clocks]

# Timing repair
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
