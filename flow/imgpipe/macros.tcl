# ----------------------------------------------------------------------------
# macros.tcl : SRAM rows along the core's top and bottom edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set per_row [expr {int(ceil(double([llength $srams]) / $::env(IMGPIPE_SRAM_ROWS)))}]

# Pins face the channels
# The first SRAM of a row is mirrored (pins right) with its back on the core's
# left edge. Then each channel is flanked by an R0 SRAM (pins left) on its
# right and the mirrored one on its left, and every pair stands back to back.
set index 0
foreach name $srams {
  set row      [expr {$index / $per_row}]
  set position [expr {$index % $per_row}]
  set x $core_left
  for {set k 1} {$k <= $position} {incr k} {
    set x [expr {$x + $sram_width + ($k % 2 ? $::env(IMGPIPE_CHANNEL) : 0.0)}]
  }
  set orient [expr {$position % 2 ? "R0" : "MY"}]
  set y [expr {$row == 0 ? $core_top - $sram_height : $core_bottom}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s %-3s %8.3f %8.3f" $name $orient $x $y]
  incr index
}
