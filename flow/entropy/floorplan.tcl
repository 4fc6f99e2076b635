# ----------------------------------------------------------------------------
# floorplan.tcl : dont_touch marks and core size before initialize_floorplan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock muxes
# Supplies are joined first, since global_connect skips dont_touch instances.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

foreach inst [$block getInsts] {
  if {[string match *u_clkmux_* [$inst getName]] || [string match *u_testmode_inv [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "dont_touch [$inst getName]"
  }
}

# Cell area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    error "floorplan.tcl: the entropy coder has no macro, but [$inst getName] is one"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core and die
set site_width  0.054
set row_height  0.270
set core_area   [expr {$cell_area * 100.0 / $::env(ENTROPY_UTILIZATION)}]
set core_width  [expr {sqrt($core_area / $::env(ENTROPY_ASPECT))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set margin $::env(ENTROPY_DIE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
