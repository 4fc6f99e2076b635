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

# Cell and SRAM areas
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $srams]} {
  error "floorplan.tcl: the netlist holds no SRAM"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Blocked area
# Each row of SRAMs runs MY | channel | R0 MY | channel | R0 ..., so each
# channel exposes two pin edges and the row's far end one more edge.
set halo_x   $::env(MACRO_ROWS_HALO_X)
set halo_y   $::env(MACRO_ROWS_HALO_Y)
set channel  $::env(IMGPIPE_CHANNEL)
set sram_rows $::env(IMGPIPE_SRAM_ROWS)
set per_row  [expr {int(ceil(double([llength $srams]) / $sram_rows))}]
set channels [expr {$per_row / 2}]
set exposed  [expr {2 * $channels + 1}]
set row_block [expr {($per_row * $sram_width + $exposed * $halo_x) * ($sram_height + $halo_y)}]
set blocked  [expr {$sram_rows * $row_block}]
set band_width [expr {$per_row * $sram_width + $channels * $channel}]

# Core and die
set site_width 0.054
set row_height 0.270
set free_area  [expr {$cell_area * 100.0 / $::env(IMGPIPE_UTILIZATION)}]
set core_area  [expr {$free_area + $blocked}]
set core_width [expr {sqrt($core_area / $::env(IMGPIPE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]

# A small core is stretched to hold the SRAM rows and a band of rows between
# them, and its utilization then falls below the target. At the least width
# the last SRAM of a row stands flush with the core's right edge.
set min_height [expr {$sram_rows * ($sram_height + $halo_y) + 10.0}]
set min_width  $band_width
if {$core_height < $min_height} {
  set core_height $min_height
  set core_width  [expr {$core_area / $core_height}]
}
set core_width  [expr {ceil(max($core_width, $min_width) / $site_width) * $site_width}]
set core_height [expr {ceil(max($core_area / $core_width, $min_height) / $row_height) * $row_height}]

set margin $::env(IMGPIPE_DIE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, SRAMs %d in %d rows, blocked %.1f um2" \
  $cell_area [llength $srams] $sram_rows $blocked]
puts [format "floorplan: core %.3f x %.3f um, free %.1f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height - $blocked}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked)}]]
