# ----------------------------------------------------------------------------
# dont_touch.tcl : gcd start with one fanout net marked dont_touch
# ----------------------------------------------------------------------------

read_db $::env(RECLAIM_SPEC_IN)
set block [ord::get_db_block]

set marked ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
      && [$net getITermCount] >= 3} {
    $net setDoNotTouch 1
    set marked [$net getName]
    break
  }
}
if {$marked eq ""} {
  error "dont_touch: no signal net with two loads"
}
puts "dont_touch: $marked"
write_db $::env(RECLAIM_SPEC_OUT)
