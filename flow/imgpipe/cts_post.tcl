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

proc imgpipe_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# SRAM clocks onto the register tree
# Each SRAM clock pin joins the leaf net, under its own root, whose driver lies
# nearest, so that the SRAM is clocked with the registers around it.
set block [ord::get_db_block]
dict for {name root_name} $::imgpipe_sram_clocks {
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_xy [list [$pin_box xMin] [$pin_box yMin]]
  set best ""
  set best_distance 0
  foreach leaf [imgpipe_leaf_nets $root] {
    set xy [imgpipe_driver_xy $leaf]
    if {![llength $xy]} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - [lindex $pin_xy 0]) + abs([lindex $xy 1] - [lindex $pin_xy 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no leaf net found under $root_name for $name"
  }
  [$inst findITerm clk] connect $best
  puts "cts_post: $name/clk on [$best getName]"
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
