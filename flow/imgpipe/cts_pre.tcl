# ----------------------------------------------------------------------------
# cts_pre.tcl : take the SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are hung on the register tree instead, once
# it is built (cts_post.tcl).
set ::imgpipe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts_pre.tcl: [$inst getName]/clk is not connected"
  }
  dict set ::imgpipe_sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "cts_pre: [dict size $::imgpipe_sram_clocks] SRAM clock pins disconnected"

# The tree builder buffers test_clk ahead of the muxes, which it cannot do on
# dont_touch instances. The marks return once the tree is built.
set ::imgpipe_dont_touch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::imgpipe_dont_touch [$inst getName]
    $inst setDoNotTouch 0
  }
}
puts "cts_pre: dont_touch lifted from [llength $::imgpipe_dont_touch] instances"
