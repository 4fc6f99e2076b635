# ----------------------------------------------------------------------------
# extract.tcl : slow and fast SPEF of a routed database
# ----------------------------------------------------------------------------

read_db $::env(RECLAIM_ODB)

# The asap7 rules hold one corner, so both SPEFs come from index 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RECLAIM_RULES)
write_spef $::env(RECLAIM_OUT)/slow.spef
file copy -force $::env(RECLAIM_OUT)/slow.spef $::env(RECLAIM_OUT)/fast.spef
