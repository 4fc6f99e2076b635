# ----------------------------------------------------------------------------
# eco.tcl : apply a change list, legalize, reroute, extract
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(RECLAIM_SCRIPTS)] && $::env(RECLAIM_SCRIPTS) ne ""} {
  set script_dir $::env(RECLAIM_SCRIPTS)
}
set ::reclaim_library 1
source [file join $script_dir changes.tcl]
source [file join $script_dir canonical.tcl]

namespace eval eco {
  variable report [dict create]
  variable held_bins [dict create]
  variable keepouts {}
  variable pin_levels [dict create]
  variable remastered [dict create]
  variable old_access [dict create]
  variable phases {}
  variable phase_start 0
  variable outputs {}
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc eco::say {text} {
  puts "reclaim-eco: $text"
  flush stdout
}

proc eco::stop {code text} {
  variable outputs
  foreach path $outputs {
    file delete -force $path.tmp
  }
  say $text
  exit $code
}

proc eco::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco::required {name} {
  set value [setting $name]
  if {$value eq ""} {
    stop 2 "$name is not set"
  }
  return $value
}

proc eco::note {key value} {
  variable report
  dict set report $key $value
}

proc eco::phase {name} {
  variable phases
  variable phase_start
  set now [clock milliseconds]
  if {$phases ne {}} {
    lset phases end 1 [format %.1f [expr {($now - $phase_start) / 1000.0}]]
  }
  if {$name ne ""} {
    lappend phases [list $name 0]
    say "$name"
  }
  set phase_start $now
}

proc eco::output {name} {
  variable outputs
  set path [file join [required RECLAIM_OUT] $name]
  lappend outputs $path
  return $path
}

proc eco::is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc eco::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc eco::pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Obstructions on the layers that the router sees. ASAP7's Vt siblings
# differ only in their implant layers (RVTN, LVTN, SLVTN), which it ignores.
proc eco::obstruction_boxes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set via [$box getTechVia]
      if {$via ne "NULL"} {
        lappend boxes [list [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    if {[$layer getType] in {ROUTING CUT}} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Whether two masters have the same pin shapes and obstructions, so a swap
# needs no reroute
proc eco::same_pins {old new} {
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_boxes $mterm] ne [pin_boxes $other]} {
      return 0
    }
  }
  return [expr {[obstruction_boxes $old] eq [obstruction_boxes $new]}]
}

proc eco::same_masters {old new} {
  set db [ord::get_db]
  return [same_pins [$db findMaster $old] [$db findMaster $new]]
}

# Signal nets that have a wire, as a dict
proc eco::wired_nets {} {
  set wired [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return $wired
}

# Nets that a list reroutes when it is not applied (no-edit mode)
proc eco::listed_nets {records} {
  set block [ord::get_db_block]
  set nets {}
  foreach record $records {
    set fields [lrange $record 3 end]
    switch -- [lindex $record 1] {
      swap {
        lassign $fields name old new
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![same_masters $old $new]} {
          lappend nets {*}[signal_nets $inst]
        }
      }
      resize {
        set inst [$block findInst [lindex $fields 0]]
        if {$inst ne "NULL"} {
          lappend nets {*}[signal_nets $inst]
        }
      }
      remove_buffer {
        lappend nets [lindex $fields 2] [lindex $fields 3]
      }
      insert_buffer {
        lappend nets [lindex $fields 5]
      }
      reroute {
        lappend nets [lindex $fields 0]
      }
    }
  }
  set existing {}
  foreach name [lsort -unique $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend existing $name
    }
  }
  return $existing
}

proc eco::destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco::count_instances {} {
  set all 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr all
    if {![is_fill $inst]} {
      incr cells
    }
  }
  return [list $all $cells]
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

proc eco::path_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Rectangle of a straight segment with its end extensions
proc eco::segment_box {from to width} {
  lassign $from x0 y0 e0
  lassign $to x1 y1 e1
  set half [expr {$width / 2}]
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
  }
  if {$y0 == $y1} {
    return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
  }
  if {$x0 == $x1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
  }
  error "diagonal segment from $from to $to"
}

# Shapes of a routed wire: {box layer box rule axis} for wires and patches,
# with the segment's non-default rule or NULL and its direction (x, y, or
# empty for a patch), and {via object x y}
proc eco::wire_shapes {wire} {
  variable decoder
  if {![info exists decoder]} {
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set shapes {}
  set points [dict create]
  set rule NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set rule NULL
        set previous {}
        if {$op == 1 || $op == 2} {
          set previous [dict get $points [$decoder getJunctionValue]]
        }
      }
      4 - 5 {
        set layer [$decoder getLayer]
        set width [path_width $layer $rule]
        if {$op == 4} {
          set point [concat [$decoder getPoint] [expr {$width / 2}]]
        } else {
          set point [$decoder getPoint_ext]
        }
        dict set points [$decoder getJunctionId] $point
        if {$previous ne {} && [lrange $previous 0 1] ne [lrange $point 0 1]} {
          set axis [expr {[lindex $previous 1] == [lindex $point 1] ? "x" : "y"}]
          lappend shapes [list box $layer [segment_box $previous $point $width] $rule $axis]
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via {*}[lrange $previous 0 1]]
        set width [path_width [$decoder getLayer] $rule]
        set previous [concat [lrange $previous 0 1] [expr {$width / 2}]]
      }
      8 {
        set index [$decoder getJunctionId]
        lassign $previous x y
        set box {}
        foreach k {0 1 2 3} {
          lappend box [$wire getData [expr {$index + $k}]]
        }
        lassign $box dx0 dy0 dx1 dy1
        lappend shapes [list box [$decoder getLayer] \
                          [list [expr {$x + $dx0}] [expr {$y + $dy0}] \
                             [expr {$x + $dx1}] [expr {$y + $dy1}]] NULL {}]
      }
      11 {
        set rule [[$decoder getRule] getNonDefaultRule]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# Held metal in bins of 2 um, for the blocked-pin test
proc eco::keep_held {name layer box} {
  variable held_bins
  lassign $box x0 y0 x1 y1
  set layer_name [$layer getName]
  for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
    for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
      dict lappend held_bins [list $layer_name $bx $by] [list $name {*}$box]
    }
  }
}

# Pins of the named cells that touch held metal of another net. The router
# can move neither, so each is a short that only backing off the edit mends.
proc eco::blocked_pins {names} {
  variable held_bins
  set block [ord::get_db_block]
  set found {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set own [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
          for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
            set key [list [$layer getName] $bx $by]
            if {![dict exists $held_bins $key]} {
              continue
            }
            foreach item [dict get $held_bins $key] {
              lassign $item other hx0 hy0 hx1 hy1
              if {$other eq $own || $hx0 > $x1 || $hx1 < $x0 || $hy0 > $y1 || $hy1 < $y0} {
                continue
              }
              lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $own $other \
                               [$layer getName] [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] \
                               [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Shapes of the named nets' wires on routing layers, binned as held_bins is
proc eco::wire_bins {names} {
  set block [ord::get_db_block]
  set bins [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set boxes {}
      if {[lindex $shape 0] eq "box"} {
        lassign $shape kind layer box
        lappend boxes $layer $box
      } else {
        lassign $shape kind via x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer ne "NULL"} {
            lappend boxes $layer [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      }
      foreach {layer box} $boxes {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
          for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
            dict lappend bins [list [$layer getName] $bx $by] [list $name {*}$box]
          }
        }
      }
    }
  }
  return $bins
}

# 1 where a signal pin of the instance comes within the layer's minimum
# spacing of a binned shape of another net
proc eco::pin_clash {inst bins} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set own [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set spacing [$layer getSpacing]
      set x0 [expr {[$rect xMin] - $spacing}]
      set y0 [expr {[$rect yMin] - $spacing}]
      set x1 [expr {[$rect xMax] + $spacing}]
      set y1 [expr {[$rect yMax] + $spacing}]
      for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
        for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
          set key [list [$layer getName] $bx $by]
          if {![dict exists $bins $key]} {
            continue
          }
          foreach item [dict get $bins $key] {
            lassign $item other hx0 hy0 hx1 hy1
            if {$other ne $own && $hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# The legalizer does not see held wires, and the router can move neither a
# held wire nor a placed pin. A legalized cell with a pin on a wire that will
# be held is moved to the nearest free sites, in its row or the next, where
# no pin touches one. The search order is fixed, so a replay moves the same
# cells to the same places.
proc eco::clear_held_pins {names held_names reach_um} {
  set block [ord::get_db_block]
  set bins [wire_bins $held_names]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]

  # Rows and the cells in them, by the rows' y
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient] \
                                 [$site getHeight]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }

  set moved 0
  set stuck {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![pin_clash $inst $bins]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set index [lsearch -exact $row_ys $y]
    if {$index < 0 || [[$inst getMaster] getHeight] != [lindex [dict get $rows $y] 4]} {
      lappend stuck $name
      continue
    }
    set old_location [$inst getLocation]
    set old_orient [$inst getOrient]

    # Candidates by distance: the row itself, then the rows below and above
    set candidates {}
    foreach row_index [list $index [expr {$index - 1}] [expr {$index + 1}]] {
      if {$row_index < 0 || $row_index >= [llength $row_ys]} {
        continue
      }
      set row_y [lindex $row_ys $row_index]
      lassign [dict get $rows $row_y] row_x0 row_x1 site row_orient
      set base [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach sign {1 -1} {
          if {$step == 0 && ($sign < 0 || $row_index == $index)} {
            continue
          }
          set cx [expr {$base + $sign * $step * $site}]
          if {$cx < $row_x0 || $cx + $width > $row_x1} {
            continue
          }
          set distance [expr {abs($cx - $x) + abs($row_y - $y)}]
          lappend candidates [list $distance $cx $row_y $row_orient]
        }
      }
    }
    set candidates [lsort -integer -index 0 $candidates]

    set placed_at ""
    foreach candidate $candidates {
      lassign $candidate distance cx cy orient
      set free 1
      if {[dict exists $taken $cy]} {
        foreach item [dict get $taken $cy] {
          lassign $item ox0 ox1 other
          if {$other ne $name && $ox0 < $cx + $width && $ox1 > $cx} {
            set free 0
            break
          }
        }
      }
      if {!$free} {
        continue
      }
      $inst setOrient [expr {$cy == $y ? $old_orient : $orient}]
      $inst setLocation $cx $cy
      if {![pin_clash $inst $bins]} {
        set placed_at [list $cx $cy]
        break
      }
    }
    if {$placed_at eq ""} {
      $inst setOrient $old_orient
      $inst setLocation {*}$old_location
      lappend stuck $name
      continue
    }

    # The cell's old place is free again, its new one taken
    dict set taken $y [lsearch -all -inline -not -index 2 -exact [dict get $taken $y] $name]
    lassign $placed_at cx cy
    dict lappend taken $cy [list $cx [expr {$cx + $width}] $name]
    incr moved
  }
  return [list $moved $stuck]
}

# Beside a held segment drawn under a non-default rule, a strip as wide as
# the rule's spacing beyond the layer's is blocked on each long side. The
# router spaces other nets from special wiring by the layer's rule only, so
# without this a rerouted net takes the track beside a clock trunk that the
# start kept free, and the trunk's coupling and latency move. The strips are
# blockages of the layer's own width for spacing, since a wider shape would
# take the wide-metal spacing of M4 to M7 and keep nets two tracks away.
proc eco::rule_keepout {layer box rule axis} {
  if {$rule eq "NULL" || $axis eq ""} {
    return {}
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return {}
  }
  set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$extra <= 0} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  if {$axis eq "x"} {
    return [list [list $x0 [expr {$y0 - $extra}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $extra}]]]
  }
  return [list [list [expr {$x0 - $extra}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $extra}] $y1]]
}

# Holds nets for the router: each wire is detached and its shapes stand in
# as special wiring, which the router neither moves nor routes.
proc eco::hold {names} {
  variable keepouts
  set block [ord::get_db_block]
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape kind layer box rule axis
        odb::dbSBox_create $swire $layer {*}$box NONE
        foreach strip [rule_keepout $layer $box $rule $axis] {
          set blockage [odb::dbObstruction_create $block $layer {*}$strip]
          $blockage setEffectiveWidth [$layer getWidth]
          lappend keepouts $blockage
        }
        keep_held $name $layer $box
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            keep_held $name $layer [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                      [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      }
    }
    # The router stops on guides of a special net (DRT-0218), so they are
    # kept aside and put back for the next incremental global route.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$guide isCongested] [$guide isConnectedToTerm] \
                        [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held $net [list $wire $guides]
  }
  return $held
}

proc eco::release {held} {
  variable keepouts
  foreach blockage $keepouts {
    odb::dbObstruction_destroy $blockage
  }
  set keepouts {}
  set box [odb::Rect]
  foreach {net kept} $held {
    lassign $kept wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
      $box init $x0 $y0 $x1 $y1
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $to_term
      $made setIsJumper $jumper
    }
  }
}

# Track spacings that set an instance's pin access class: the preferred
# direction patterns of each routing layer, as {level axis spacing}
proc eco::track_spacings {} {
  set spacings {}
  foreach grid [[ord::get_db_block] getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set k 0} {$k < [$grid getNumGridPatternsX]} {incr k} {
        lappend spacings [list [$layer getRoutingLevel] x [lindex [$grid getGridPatternX $k] 2]]
      }
    } else {
      for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} {
        lappend spacings [list [$layer getRoutingLevel] y [lindex [$grid getGridPatternY $k] 2]]
      }
    }
  }
  return [lsort -unique $spacings]
}

# Highest routing level of a master's signal pins
proc eco::pin_level {master} {
  set level 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [expr {max($level, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  return $level
}

# The router's pin access class of an instance: master, orientation and the
# origin's offset to the tracks of the pin layers and the layer above
proc eco::access_class {inst spacings} {
  variable pin_levels
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $pin_levels $name]} {
    dict set pin_levels $name [pin_level $master]
  }
  set top [expr {[dict get $pin_levels $name] + 1}]
  lassign [$inst getOrigin] x y
  set key [list $name [$inst getOrient]]
  foreach item $spacings {
    lassign $item level axis spacing
    if {$level <= $top} {
      lappend key [expr {$axis eq "x" ? $x % $spacing : $y % $spacing}]
    }
  }
  return $key
}

# Preferred access points of a cell before its master changes, as
# {pin x y layer}
proc eco::keep_access {name} {
  variable old_access
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [dict exists $old_access $name]} {
    return
  }
  set points {}
  foreach iterm [$inst getITerms] {
    foreach point [$iterm getPrefAccessPoints] {
      lappend points [list [[$iterm getMTerm] getName] {*}[$point getPoint] [[$point getLayer] getName]]
    }
  }
  dict set old_access $name $points
}

# Signal pins of an instance that have a net
proc eco::connected_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A swapped, resized or new instance has no valid pin access, and the router
# crashes writing access points back when it meets one. Each takes the
# access of an unchanged instance of its class instead, so the router can
# skip pin access. Returns the number of instances given access, or -1 where
# one has no peer, a swapped cell's old access point has no peer using the
# same place, or a pin is on a net with a non-default rule.
proc eco::copy_pin_access {} {
  variable pin_levels
  variable remastered
  variable old_access
  set pin_levels [dict create]
  set block [ord::get_db_block]
  if {[llength [$block getAccessPoints]] == 0} {
    return -1
  }
  set spacings [track_spacings]
  set peers [dict create]
  set places [dict create]
  set needed {}
  foreach inst [$block getInsts] {
    set pins [connected_pins $inst]
    if {$pins eq {}} {
      continue
    }
    set key [access_class $inst $spacings]
    if {[$inst getPinAccessIdx] < 0 || [dict exists $remastered [$inst getName]]} {
      lappend needed $inst $key $pins
      continue
    }
    foreach iterm $pins {
      set term [[$iterm getMTerm] getName]
      if {[$iterm getPrefAccessPoints] eq {}} {
        continue
      }
      if {![dict exists $peers $key $term]} {
        dict set peers $key $term [list [$inst getPinAccessIdx] $iterm]
      }
      foreach point [$iterm getPrefAccessPoints] {
        set place [list $key $term {*}[$point getPoint] [[$point getLayer] getName]]
        if {![dict exists $places $place]} {
          dict set places $place $point
        }
      }
    }
  }

  set indices {}
  set pin_copies {}
  foreach {inst key pins} $needed {
    set index ""
    foreach iterm $pins {
      set term [[$iterm getMTerm] getName]
      if {[[$iterm getNet] getNonDefaultRule] ne "NULL" || ![dict exists $peers $key $term]} {
        return -1
      }
      lassign [dict get $peers $key $term] peer_index peer
      set points [$peer getPrefAccessPoints]

      # A swapped cell keeps its wires and guides, so it keeps the places of
      # its access points, which a peer must use as well
      set name [$inst getName]
      if {[dict exists $remastered $name] && [dict get $remastered $name] eq "swap"} {
        set points {}
        foreach old [dict get $old_access $name] {
          lassign $old old_term x y layer
          if {$old_term ne $term} {
            continue
          }
          if {![dict exists $places [list $key $term $x $y $layer]]} {
            return -1
          }
          lappend points [dict get $places [list $key $term $x $y $layer]]
        }
        if {$points eq {}} {
          return -1
        }
      }

      if {$index ne "" && $peer_index != $index} {
        return -1
      }
      set index $peer_index
      lappend pin_copies $iterm $points
    }
    lappend indices $inst $index
  }
  foreach {inst index} $indices {
    $inst setPinAccessIdx $index
  }
  foreach {iterm points} $pin_copies {
    $iterm clearPrefAccessPoints
    foreach point $points {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
  return [expr {[llength $needed] / 3}]
}

# Where an instance has no peer, every index and catalog is cleared and the
# router computes pin access afresh for all instances.
proc eco::clear_pin_access {{always 0}} {
  set block [ord::get_db_block]
  set fresh 0
  set indexed 0
  set slots 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index < 0} {
      incr fresh
    } else {
      incr indexed
      set slots [expr {max($slots, $index + 1)}]
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  if {(!$always && $fresh == 0) || ($indexed == 0 && [llength [$block getAccessPoints]] == 0)} {
    return 0
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  return 1
}

# Markers of a DRC report in the router's format, as
# {type layer x0 y0 x1 y1 sources} in DBU
proc eco::read_markers {path dbu} {
  if {![file exists $path]} {
    error "no report $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set type ""
  set sources {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
      set sources [lsort [regexp -all -inline {\S+} $text]]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lappend markers [list $type $layer {*}$box $sources]
    } elseif {$line ne "" && ![string match comment:* $line]} {
      error "unread line in $path: $line"
    }
  }
  return $markers
}

# DRC of a written database in a fresh OpenROAD session, with the wires as
# they are delivered. The checker reports false markers where a tile's edge
# parts a via from its wire, so it runs with tiles of two sizes and only the
# markers seen in both are kept. Any failure stops the session.
proc eco::check_routes {odb report threads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set script [file tempfile script_path reclaim-drc.tcl]
  puts $script [subst -nocommands {
    read_db "$odb"
    set_thread_count $threads
    set block [ord::get_db_block]
    set grid [\$block getGCellGrid]
    if {\$grid eq "NULL"} {
      set grid [odb::dbGCellGrid_create \$block]
    }
    set die [\$block getDieArea]
    foreach {name rows} {first 63 second 79} {
      set step [expr {\$rows * $row_height / 7}]
      \$grid resetGrid
      \$grid addGridPatternX [\$die xMin] [expr {[\$die dx] / \$step}] \$step
      \$grid addGridPatternY [\$die yMin] [expr {[\$die dy] / \$step}] \$step
      drt::check_drc -output_file "$report.\$name" -marker_name reclaim_\$name
      puts "reclaim-drc: \$name [[\$block findMarkerCategory reclaim_\$name] getMarkerCount]"
    }
  }]
  close $script
  set log [file join [file dirname $report] check.log]
  set failed [catch {exec openroad -no_splash -exit $script_path >& $log} message]
  file delete $script_path
  set channel [open $log r]
  set text [read $channel]
  close $channel
  if {$failed} {
    error "DRC check exited: $message; see $log"
  }
  set passes {}
  foreach name {first second} {
    if {![regexp "reclaim-drc: $name (\\d+)" $text -> count]} {
      error "DRC check gave no $name count; see $log"
    }
    set markers [read_markers $report.$name $dbu]
    if {[llength $markers] != $count} {
      error "DRC check: $report.$name holds [llength $markers] markers, the checker counted $count"
    }
    lappend passes $markers
    file delete $report.$name
  }

  lassign $passes first second
  set kept {}
  foreach marker $first {
    lassign $marker type layer x0 y0 x1 y1 sources
    foreach other $second {
      lassign $other type2 layer2 u0 v0 u1 v1 sources2
      if {$type eq $type2 && $layer eq $layer2 && $sources eq $sources2
          && $u0 <= $x1 && $u1 >= $x0 && $v0 <= $y1 && $v1 >= $y0} {
        lappend kept $marker
        break
      }
    }
  }

  set channel [open $report w]
  foreach marker $kept {
    lassign $marker type layer x0 y0 x1 y1 sources
    set box [lmap value [list $x0 $y0 $x1 $y1] {format %.4f [expr {double($value) / $dbu}]}]
    puts $channel "violation type: $type"
    puts $channel "\tsrcs: [join $sources { }]"
    puts $channel [format "\tbbox = (%s, %s) - (%s, %s) on Layer %s" {*}$box $layer]
  }
  close $channel
  return $kept
}

# Violations in a detailed-route DRC report
proc eco::count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Masters left out of the written netlist
proc eco::physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# SPEF of each corner, written to PREFIX/CORNER.spef plus SUFFIX
proc eco::extract_corners {rules corners prefix suffix} {
  set last_index ""
  set last_path ""
  foreach {corner index} $corners {
    set path [file join $prefix $corner.spef]$suffix
    if {$index eq $last_index} {
      file copy -force $last_path $path
      continue
    }
    define_process_corner -ext_model_index $index $corner
    extract_parasitics -ext_model_file $rules
    write_spef $path
    set last_index $index
    set last_path $path
  }
}

# Markers with a held net on one side and a routed net on the other, as
# {layer x0 y0 x1 y1 held_nets routed_nets}
proc eco::repairable {markers held_names} {
  set held [dict create]
  foreach name $held_names {
    dict set held $name 1
  }
  set found {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 sources
    set fixed {}
    set free {}
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      if {[dict exists $held $name]} {
        lappend fixed $name
      } else {
        lappend free $name
      }
    }
    if {$fixed ne {} && $free ne {}} {
      lappend found [list $layer $x0 $y0 $x1 $y1 $fixed $free]
    }
  }
  return $found
}

# A repair pass's markers, with every earlier marker that shares a routed
# net with them, cut to the shared nets, so that a net laid anew keeps
# clear of both and no other net is routed again
proc eco::repair_plan {markers earlier} {
  set nets [dict create]
  foreach item $markers {
    foreach name [lindex $item 6] {
      dict set nets $name 1
    }
  }
  set plan $markers
  foreach item $earlier {
    set shared {}
    foreach name [lindex $item 6] {
      if {[dict exists $nets $name]} {
        lappend shared $name
      }
    }
    set item [lreplace $item 6 6 $shared]
    if {$shared ne {} && $item ni $plan} {
      lappend plan $item
    }
  }
  return $plan
}

# Text of a file, or "" where it cannot be read
proc eco::slurp {path} {
  if {[catch {open $path r} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

# Pins named by the router's DRT-1231 errors in a log, as INST/PIN, each once
proc eco::access_terms {text} {
  set terms {}
  foreach {whole term} [regexp -all -inline -line \
                          {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$term ni $terms} {
      lappend terms $term
    }
  }
  return $terms
}

# Pins of a file of INST/PIN lines, as {object box} with the box of the
# pin's cell or port; a line that names no connected pin stops the session
proc eco::access_pins {path} {
  if {![file readable $path]} {
    stop 2 "cannot read $path"
  }
  set block [ord::get_db_block]
  set found {}
  foreach term [split [slurp $path] "\n"] {
    set term [string trim $term]
    if {$term eq ""} {
      continue
    }
    lassign [changes::split_term $term] inst_name pin
    if {$inst_name eq ""} {
      set object [$block findBTerm $pin]
      set owner $object
    } else {
      set owner [$block findInst $inst_name]
      set object [expr {$owner eq "NULL" ? "NULL" : [$owner findITerm $pin]}]
    }
    if {$object eq "NULL" || [$object getNet] eq "NULL"} {
      stop 1 "$path: $term is no connected pin"
    }
    lappend found [list $object [$owner getBBox]]
  }
  return $found
}

# Scripts that want the procedures alone set ::reclaim_eco_library first
if {[info exists ::reclaim_eco_library]} {
  return
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set start_odb   [eco::required RECLAIM_ODB]
set list_path   [eco::required RECLAIM_CHANGES]
set out_dir     [eco::required RECLAIM_OUT]
set rules       [eco::setting RECLAIM_RULES]
set corners     [eco::setting RECLAIM_SPEF_CORNERS "slow 0 fast 0"]
set min_layer   [eco::setting RECLAIM_MIN_LAYER M2]
set max_layer   [eco::setting RECLAIM_MAX_LAYER M7]
set clock_min   [eco::setting RECLAIM_CLOCK_MIN_LAYER $min_layer]
set adjustment  [eco::setting RECLAIM_LAYER_ADJUST ""]
set fill_cells  [eco::setting RECLAIM_FILL]
set threads     [eco::setting RECLAIM_THREADS 1]
set no_edits    [expr {[eco::setting RECLAIM_NO_EDITS 0] ne "0"}]
set window_um   [eco::setting RECLAIM_FILL_WINDOW 3]
set access_file [eco::setting RECLAIM_ACCESS_TERMS]
set access_try  [eco::setting RECLAIM_ACCESS_RETRY 0]
set hold_mode   [eco::setting RECLAIM_HOLD protected]
set repair_bloat [eco::setting RECLAIM_REPAIR_BLOAT 0.04]
set repair_passes [eco::setting RECLAIM_REPAIR_PASSES 2]
if {![string is integer -strict $repair_passes] || $repair_passes < 0} {
  eco::stop 2 "RECLAIM_REPAIR_PASSES must be a whole number, not $repair_passes"
}
set route_retries [eco::setting RECLAIM_ROUTE_RETRIES 3]

foreach path [list $start_odb $list_path] {
  if {![file readable $path]} {
    eco::stop 2 "cannot read $path"
  }
}
if {$rules ne "" && ![file readable $rules]} {
  eco::stop 2 "cannot read $rules"
}
if {$fill_cells eq ""} {
  eco::stop 2 "RECLAIM_FILL names no filler master"
}
if {$hold_mode ni {none protected all}} {
  eco::stop 2 "RECLAIM_HOLD must be none, protected or all"
}
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Start database and change list
# ----------------------------------------------------------------------------

eco::phase read
read_db $start_odb
set block [ord::get_db_block]
foreach path [eco::setting RECLAIM_LIBS] {
  read_liberty $path
}
if {[eco::setting RECLAIM_LIBS] ne ""} {
  set changes::liberty 1
}
lassign [eco::count_instances] all cells
eco::note instances_before $all
eco::note cells_before $cells

if {[catch {changes::read_file $list_path} result]} {
  eco::stop 5 $result
}
lassign $result header records header_lines
eco::note lines [llength $records]

# A fingerprint of "-" in the list skips the check, for hand-written lists
if {[dict exists $header start] && [dict get $header start] ne "-"} {
  set dump [file join $out_dir start.canonical]
  canonical::write $dump
  set digest [lindex [exec sha256sum $dump] 0]
  file delete $dump
  if {$digest ne [dict get $header start]} {
    eco::stop 5 "line [dict get $header_lines start]: start database fingerprint is $digest,\
      the list wants [dict get $header start]"
  }
}
if {[catch {changes::check_all $records} result]} {
  eco::stop 5 $result
}

# Protected nets: clock, macro pins, dont_touch, and any named in a file
set protected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    dict set protected [$net getName] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
      dict set protected [$net getName] 1
      break
    }
  }
}
set protected_file [eco::setting RECLAIM_PROTECTED_NETS]
if {$protected_file ne ""} {
  set channel [open $protected_file r]
  foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set protected $name 1
    }
  }
  close $channel
}
set start_wires [dict create]
foreach name [dict keys $protected] {
  dict set start_wires $name [canonical::wire_text [$block findNet $name]]
}
eco::note protected_nets [dict size $protected]

# ----------------------------------------------------------------------------
# Edits and legalization
# ----------------------------------------------------------------------------

eco::phase edit
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min-$max_layer
if {$adjustment ne ""} {
  set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
}

# The incremental global router destroys, at its end, the wire of every net
# on a cell whose master changes while it runs. Vt swaps are therefore made
# before it starts, and only a swap after a resize, removal or insertion of
# the same cell is left under it.
set changed_cells {}
if {$no_edits} {
  global_route -start_incremental
  set reroute [eco::listed_nets $records]
  set placed {}
} else {
  foreach record $records {
    if {[lindex $record 1] in {swap resize}} {
      dict set eco::remastered [lindex $record 3] [lindex $record 1]
      eco::keep_access [lindex $record 3]
    }
  }
  lassign [changes::split_swaps $records] early rest
  if {[catch {changes::apply_all $early} result]} {
    eco::stop 5 $result
  }
  global_route -start_incremental
  if {[catch {changes::apply_all $rest} result]} {
    eco::stop 5 $result
  }
  set reroute $changes::touched_nets
  set placed $changes::placed_insts

  # Vt swaps keep their wires only where the pin shapes match. A cell that
  # a later line removes has no nets left to reroute.
  foreach record $records {
    if {[lindex $record 1] eq "swap"} {
      lassign [lrange $record 3 end] name old new
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![eco::same_masters $old $new]} {
        lappend reroute {*}[eco::signal_nets $inst]
        lappend changed_cells $name
      }
    }
  }

  # Only cells that the whole list leaves in place are legalized
  set present {}
  foreach name [lsort -unique $placed] {
    if {[$block findInst $name] ne "NULL"} {
      lappend present $name
    }
  }
  set placed $present
  lappend changed_cells {*}$placed
}

if {$placed ne {}} {
  eco::phase legalize

  # Filler is cleared from a window around each new or resized cell, so the
  # legalizer has room there while every other cell stays where it is.
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($window_um * $dbu)}]
  set windows {}
  foreach name $placed {
    set box [[$block findInst $name] getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $height}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $height}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![eco::is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  eco::note fillers_cleared $cleared

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $placed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placement_error [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placement_error} {
    eco::stop 1 "legalization failed: $message"
  }

  if {$hold_mode ne "none"} {
    set skip [dict create]
    foreach name $reroute {
      dict set skip $name 1
    }
    set held_names {}
    foreach name [dict keys $protected] {
      if {![dict exists $skip $name]} {
        lappend held_names $name
      }
    }
    lassign [eco::clear_held_pins $placed $held_names $window_um] shifted stuck
    eco::note cells_off_held $shifted
    eco::note cells_on_held $stuck

    # The placer keeps its own grid from the last legalization, and the
    # filler placed from it would overlap a moved cell. A pass with every
    # cell locked moves nothing and reads the grid again.
    if {$shifted > 0} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      set placement_error [catch {detailed_placement} message]
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      if {$placement_error} {
        eco::stop 1 "legalization after moving cells off held wires failed: $message"
      }
    }
  }

  set moved 0
  foreach record $records {
    set fields [lrange $record 3 end]
    switch -- [lindex $record 1] {
      resize        { lassign $fields name - - x y }
      insert_buffer { lassign $fields name - x y }
      default       { continue }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst getLocation] ne [list $x $y]} {
      incr moved
      lappend reroute {*}[eco::signal_nets $inst]
    }
  }
  eco::note cells_moved $moved

  filler_placement -prefix RECLAIM_FILL_ $fill_cells
}

global_connect
set placement_check ok
if {[catch {check_placement -verbose} message]} {
  set placement_check "fail: [string map {"\n" " "} $message]"
}
eco::note check_placement $placement_check
lassign [eco::count_instances] all cells
eco::note instances_after $all
eco::note cells_after $cells

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

eco::phase route

# Pins that lost their access point in an earlier session have their nets
# rerouted, and released if held
set extra {}
if {$access_file ne ""} {
  foreach item [eco::access_pins $access_file] {
    lappend extra [[[lindex $item 0] getNet] getName]
  }
  set extra [lsort -unique $extra]
  lappend reroute {*}$extra
}
eco::note access_retries $access_try
eco::note nets_rerouted_extra $extra

# A net that a later line removed has no wire left to route
set present {}
foreach name [lsort -unique $reroute] {
  if {[$block findNet $name] ne "NULL"} {
    lappend present $name
  }
}
set reroute $present
eco::note nets_rerouted [llength $reroute]
eco::note rerouted_nets $reroute
eco::destroy_wires $reroute

# Nets that the incremental router rips up on its own are routed afresh and
# named in the report, because a held wire cannot be kept once it is gone.
set wired [eco::wired_nets]
global_route -end_incremental
set ripped {}
dict for {name -} $wired {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend ripped $name
  }
}
eco::note nets_ripped [lsort $ripped]
lappend reroute {*}$ripped

# Held wires
switch -- $hold_mode {
  none {
    set hold_nets {}
  }
  protected {
    set hold_nets [dict keys $protected]
  }
  all {
    set hold_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend hold_nets [$net getName]
      }
    }
  }
}
set skip [dict create]
foreach name $reroute {
  dict set skip $name 1
}
set hold_list {}
foreach name $hold_nets {
  if {![dict exists $skip $name]} {
    lappend hold_list $name
  }
}
set held [eco::hold $hold_list]
eco::note nets_held [expr {[llength $held] / 2}]
eco::note blocked_pins [eco::blocked_pins $changed_cells]

# Pin access is copied where every changed instance has a peer, and
# computed afresh for all instances otherwise
set copied [eco::copy_pin_access]
set route_options {}
if {$copied >= 0} {
  eco::note pin_access_copied $copied
  eco::note pin_access_cleared 0
  lappend route_options -no_pin_access
} else {
  eco::note pin_access_copied 0
  eco::note pin_access_cleared [eco::clear_pin_access]
}

# A pin that lost its access point (DRT-1231) stops the router, often on a
# net that was not touched, and a second detailed_route in this process stops
# with DRT-0053. The session exits with code 3, and the tool reads the pins
# from the log and runs a fresh session with their nets rerouted.
set route_report [eco::output route.rpt]
if {[catch {detailed_route -output_drc $route_report.tmp -verbose 1 {*}$route_options} message]} {
  if {[regexp {DRT-1231} $message]} {
    eco::stop 3 "detailed route stopped on a pin without access point (DRT-1231)"
  }
  eco::stop 1 "detailed route failed: $message"
}
eco::release $held
eco::note router_violations [eco::count_violations $route_report.tmp]

set unrouted {}
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
eco::note nets_unrouted $unrouted

# Protected wires, compared with the start
set changed {}
dict for {name text} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [canonical::wire_text $net] ne $text} {
    lappend changed $name
  }
}
eco::note protected_changed [llength $changed]
eco::note protected_changed_nets $changed

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

eco::phase write
write_db [eco::output design.odb].tmp
write_def [eco::output design.def].tmp
write_verilog -remove_cells [eco::physical_masters] [eco::output design.v].tmp

# The router's own count misses shorts between held wires and the pins of
# cells placed under them, and spacing to held vias, so the delivered
# database is checked again with every wire released
eco::phase check
set drc_report [eco::output drc.rpt]
if {[catch {eco::check_routes [file normalize $out_dir/design.odb.tmp] $drc_report.tmp $threads} markers]} {
  eco::stop 1 $markers
}
eco::note markers_before_repair [llength $markers]

# The router keeps no corner or end-of-line spacing to held vias. Nets on
# such markers are routed again in a fresh session, since a second
# detailed_route here stops with DRT-0053, with the held shapes beside each
# marker blocked a little wider than drawn. A repaired result is taken only
# when it has fewer markers. A net that the repair lays anew can meet
# another held wire, so markers left between held and routed nets are
# repaired again from the taken result, up to RECLAIM_REPAIR_PASSES passes,
# with the earlier markers of the same nets still blocked.
set spef_dir $out_dir
set spef_suffix .tmp
set plan [eco::repairable $markers [dict keys $protected]]
eco::note repair_markers [llength $plan]
eco::note repair_nets {}
eco::note repair_failed 0
eco::note repair_taken 0
eco::note repair_pass_limit $repair_passes
eco::note repair_passes 0
set repair_in [file normalize $out_dir/design.odb.tmp]
set repair_seen {}
set repair_nets {}
set repair_retries 0
set pass 0
if {$plan ne {} && $repair_bloat > 0 && $repair_passes > 0} {
  eco::phase repair
}
while {$plan ne {} && $repair_bloat > 0 && $pass < $repair_passes} {
  incr pass
  set repair_dir [file normalize [file join $out_dir [expr {$pass == 1 ? "repair" : "repair_$pass"}]]]
  file delete -force $repair_dir
  file mkdir $repair_dir
  set pass_plan [eco::repair_plan $plan $repair_seen]
  lappend repair_seen {*}$plan
  set channel [open $repair_dir/plan.txt w]
  foreach item $pass_plan {
    puts $channel $item
  }
  close $channel
  set channel [open $repair_dir/protected.txt w]
  puts $channel [join [dict keys $protected] "\n"]
  close $channel
  set ::env(RECLAIM_REPAIR_IN) $repair_in
  set ::env(RECLAIM_REPAIR_DIR) $repair_dir
  set ::env(RECLAIM_REPAIR_BLOAT) $repair_bloat
  unset -nocomplain ::env(RECLAIM_REPAIR_ACCESS)

  # DRT-1231 stops the repair's route as it stops the round's: the pins are
  # read from the log and the repair runs again in a fresh process, with
  # their nets rerouted and no blockage over their cells. Each pass starts
  # without them, so that a later pass routes no more nets than it must.
  set repair_terms {}
  set repair_try 0
  while 1 {
    # The repair is the one process of the round that can be lost, so it is
    # the first that the kernel kills when memory runs out
    set failed [catch {exec sh -c {echo 1000 > /proc/self/oom_score_adj; exec openroad -no_splash -exit "$0"} \
                         [file join $script_dir repair.tcl] >& $repair_dir/repair.log} message options]
    set exit_code [expr {$failed ? [lindex [dict get $options -errorcode] end] : 0}]
    if {$exit_code != 3 || $repair_try >= $route_retries} {
      break
    }
    set found [eco::access_terms [eco::slurp $repair_dir/repair.log]]
    set before [llength $repair_terms]
    foreach term $found {
      if {$term ni $repair_terms} {
        lappend repair_terms $term
      }
    }
    if {[llength $repair_terms] == $before} {
      break
    }
    incr repair_try
    file rename -force $repair_dir/repair.log $repair_dir/repair.$repair_try.log
    set channel [open $repair_dir/access_terms.txt w]
    puts $channel [join $repair_terms "\n"]
    close $channel
    set ::env(RECLAIM_REPAIR_ACCESS) $repair_dir/access_terms.txt
    eco::say "repair: DRT-1231 on [llength $repair_terms] pins; repair again ($repair_try of $route_retries)"
  }
  incr repair_retries $repair_try
  eco::note repair_passes $pass
  if {$failed || ![file exists $repair_dir/result.tsv]} {
    eco::note repair_failed $pass
    eco::say "repair pass $pass failed, the last taken route is kept: see $repair_dir/repair.log"
    break
  }
  set channel [open $repair_dir/result.tsv r]
  set result [dict create {*}[read $channel]]
  close $channel

  # A later pass whose check cannot run is refused, since the pass before
  # it was checked in full
  if {[catch {eco::check_routes $repair_dir/design.odb $repair_dir/drc.rpt $threads} repaired]} {
    if {$pass == 1} {
      eco::stop 1 $repaired
    }
    eco::note repair_failed $pass
    eco::say "repair pass $pass could not be checked, the last taken route is kept: $repaired"
    break
  }
  eco::note repair_markers_after [llength $repaired]
  if {[dict get $result protected_changed] != 0 || [llength $repaired] >= [llength $markers]} {
    break
  }
  foreach name [dict get $result nets] {
    if {$name ni $repair_nets} {
      lappend repair_nets $name
    }
  }
  eco::note repair_nets $repair_nets
  foreach name {design.odb design.def design.v drc.rpt} {
    file copy -force $repair_dir/$name $out_dir/$name.tmp
  }
  set markers $repaired
  set spef_dir $repair_dir
  set spef_suffix ""
  set repair_in [file normalize $repair_dir/design.odb]
  eco::note repair_taken $pass
  set plan [eco::repairable $markers [dict keys $protected]]
}
eco::note repair_access_retries $repair_retries
eco::note route_violations [llength $markers]
eco::note drc_markers $markers

if {$rules ne ""} {
  eco::phase extract
  foreach {corner index} $corners {
    eco::output $corner.spef
  }
  if {$spef_dir eq $out_dir} {
    eco::extract_corners $rules $corners $out_dir .tmp
  } else {
    foreach {corner index} $corners {
      file copy -force $spef_dir/$corner.spef $out_dir/$corner.spef.tmp
    }
  }
}

eco::phase ""
set report_path [eco::output eco.tsv]
set channel [open $report_path.tmp w]
puts $channel "key\tvalue"
puts $channel "mode\t[expr {$no_edits ? {no_edits} : {edits}}]"
dict for {key value} $eco::report {
  puts $channel "$key\t$value"
}
foreach item $eco::phases {
  puts $channel "seconds_[lindex $item 0]\t[lindex $item 1]"
}
close $channel

foreach path $eco::outputs {
  file rename -force $path.tmp $path
}
eco::say "done: [dict get $eco::report route_violations] violations,\
  [dict get $eco::report protected_changed] protected nets changed"
