# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks, port budgets and timing repair after the tree
# ----------------------------------------------------------------------------

proc imgpipe_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc imgpipe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of its own, a copy of the nearest leaf buffer under
# its root and fed from the same net, so that the SRAM is clocked with the
# registers around it. Its 25 fF clock pin on a shared leaf would slow the
# edges of every register there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name root_name} $::imgpipe_sram_clocks {
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach leaf [imgpipe_leaf_nets $root] {
    set driver [imgpipe_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no leaf buffer found under $root_name for $name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  # Beside the pin, just outside the 2 um halo; detailed placement legalizes it.
  set offset [expr {int(2.5 * $dbu)}]
  if {[$pin_box xMin] > [[$inst getBBox] xMin] + ([[$inst getBBox] getDX] / 2)} {
    set x [expr {[[$inst getBBox] xMax] + $offset}]
  } else {
    set x [expr {[[$inst getBBox] xMin] - $offset - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $name/clk on clkbuf_sram_$index, a copy of [$best getName]"
  incr index
}

# Clock muxes
foreach name $::imgpipe_dont_touch {
  [$block findInst $name] setDoNotTouch 1
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(IMGPIPE_SDC)
set_propagated_clock [all_clocks]

# Timing repair
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
