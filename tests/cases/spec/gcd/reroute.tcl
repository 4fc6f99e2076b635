# ----------------------------------------------------------------------------
# reroute.tcl : gcd start routed again on its placement
# ----------------------------------------------------------------------------

read_db $::env(RECLAIM_SPEC_IN)
set block [ord::get_db_block]

# Wires of every routed net
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "reroute: $removed wires removed"

# The top layer is lowered so that the new route cannot equal the old one.
set_thread_count $::env(RECLAIM_SPEC_THREADS)
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -congestion_iterations 30
detailed_route -droute_end_iter 20 -verbose 0
write_db $::env(RECLAIM_SPEC_OUT)
