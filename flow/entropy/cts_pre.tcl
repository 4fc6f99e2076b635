# ----------------------------------------------------------------------------
# cts_pre.tcl : lift dont_touch from the clock muxes for the tree
# ----------------------------------------------------------------------------

# The tree builder buffers test_clk ahead of the muxes, which it cannot do on
# dont_touch instances. The marks return once the tree is built.
set ::entropy_dont_touch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::entropy_dont_touch [$inst getName]
    $inst setDoNotTouch 0
  }
}
puts "cts_pre: dont_touch lifted from [llength $::entropy_dont_touch] instances"
