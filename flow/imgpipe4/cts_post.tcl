# ----------------------------------------------------------------------------
# cts_post.tcl : test clock branches balanced, then the first block's hook
# ----------------------------------------------------------------------------

# In test mode one clock, test_clk, reaches every register through the three
# clock muxes, and signoff's clocks check wants the registers at ports within
# 5% of the test period (100 ps) of their mean arrival. With the fourth stage
# the processing tree's insertion delay is about 117 ps above the pixel
# tree's at the slow corner after the tree is built (placement parasitics),
# and the routed start of the same flow had the pixel registers 110.3 ps
# early. So before the first block's hook runs, the test clock's branch into
# each faster mux gets a chain of buffers until its tree's mean arrival at
# the slow corner comes within half a stage of the slowest tree's. Only
# test mode sees the chain: the functional clocks enter the muxes on their
# own pins.

set imgpipe4_shared_hook [file join [file dirname [file normalize [info script]]] .. imgpipe cts_post.tcl]
source /opt/signoff/sdc.tcl

# Registers and SRAMs under a clock net, through the tree's buffers and
# inverters, by instance name
proc imgpipe4_tree_sinks {root} {
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

# {mux {corner {mean count least most}}}: test_clk's latency at the registers
# of each mux's tree, in ps, by signoff's own measure (midway between early
# and late)
proc imgpipe4_test_arrivals {block muxes} {
  set domain {}
  foreach mux $muxes {
    set net [[[$block findInst u_imgpipe.u_clkmux_$mux] findITerm Y] getNet]
    dict for {name _} [imgpipe4_tree_sinks $net] {
      dict set domain $name $mux
    }
  }
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] test_clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $domain $name]} {
      error "cts_post.tcl: [$pin name] is under none of the clock muxes"
    }
    dict for {corner seconds} $corners {
      dict lappend times [dict get $domain $name] $corner [expr {$seconds * 1e12}]
    }
  }
  set result {}
  set per {}
  foreach mux $muxes {
    if {![dict exists $times $mux]} {
      error "cts_post.tcl: no register under u_clkmux_$mux has a test_clk arrival"
    }
    foreach {corner value} [dict get $times $mux] {
      dict lappend per $mux,$corner $value
    }
  }
  foreach key [dict keys $per] {
    lassign [split $key ,] mux corner
    set values [dict get $per $key]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $mux $corner [list [expr {$sum / [llength $values]}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc imgpipe4_report {tag arrivals} {
  dict for {mux corners} $arrivals {
    dict for {corner figures} $corners {
      lassign $figures mean count least most
      puts [format "cts_post: %s test_clk at %s under u_clkmux_%s: %d registers, mean %.1f ps (%.1f to %.1f)" \
        $tag $corner $mux $count $mean $least $most]
    }
  }
}

set block [ord::get_db_block]
set muxes {pix proc reg}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [imgpipe4_test_arrivals $block $muxes]
imgpipe4_report before $arrivals

set slowest ""
set target -1e9
foreach mux $muxes {
  set mean [lindex [dict get $arrivals $mux slow] 0]
  if {$mean > $target} {
    set slowest $mux
    set target $mean
  }
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach mux $muxes {
  if {$mux eq $slowest} {
    continue
  }
  set inst [$block findInst u_imgpipe.u_clkmux_$mux]
  set pin [$inst findITerm B1]
  lassign [$inst getLocation] x y
  set stages 0
  set step 0.0
  while {1} {
    set mean [lindex [dict get $arrivals $mux slow] 0]
    if {$mean + $step / 2.0 >= $target} {
      break
    }
    if {$stages == 12} {
      error "cts_post.tcl: u_clkmux_$mux is still [format %.1f [expr {$target - $mean}]] ps early after 12 stages"
    }
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master test_delay_${mux}_$stages]
    set out [odb::dbNet_create $block test_delay_${mux}_net_$stages]
    $out setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $pin connect $out
    # Beside the mux; detailed placement legalizes the chain.
    $buffer setLocation [expr {$x - ($stages + 1) * [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr stages
    estimate_parasitics -placement
    set arrivals [imgpipe4_test_arrivals $block $muxes]
    set step [expr {[lindex [dict get $arrivals $mux slow] 0] - $mean}]
  }
  puts "cts_post: test_clk into u_clkmux_$mux delayed by $stages BUFx2_ASAP7_75t_R stages"
}
imgpipe4_report after $arrivals

source $imgpipe4_shared_hook
