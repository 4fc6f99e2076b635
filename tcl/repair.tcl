# ----------------------------------------------------------------------------
# repair.tcl : reroute nets off held vias
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(RECLAIM_SCRIPTS)] && $::env(RECLAIM_SCRIPTS) ne ""} {
  set script_dir $::env(RECLAIM_SCRIPTS)
}
set ::reclaim_eco_library 1
source [file join $script_dir eco.tcl]

set in_odb    [eco::required RECLAIM_REPAIR_IN]
set dir       [eco::required RECLAIM_REPAIR_DIR]
set bloat_um  [eco::required RECLAIM_REPAIR_BLOAT]
set rules     [eco::setting RECLAIM_RULES]
set corners   [eco::setting RECLAIM_SPEF_CORNERS "slow 0 fast 0"]
set min_layer [eco::setting RECLAIM_MIN_LAYER M2]
set max_layer [eco::setting RECLAIM_MAX_LAYER M7]
set clock_min [eco::setting RECLAIM_CLOCK_MIN_LAYER $min_layer]
set threads   [eco::setting RECLAIM_THREADS 1]

read_db $in_odb
set block [ord::get_db_block]
set_thread_count $threads
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min-$max_layer
set bloat [expr {round($bloat_um * [$block getDbUnitsPerMicron])}]
set near  [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

# Plan and protected nets
set channel [open $dir/plan.txt r]
set plan {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend plan $line
  }
}
close $channel
set channel [open $dir/protected.txt r]
set protected {}
foreach name [split [read $channel] "\n"] {
  set name [string trim $name]
  if {$name ne "" && [$block findNet $name] ne "NULL"} {
    lappend protected $name
  }
}
close $channel

set reroute {}
foreach item $plan {
  lappend reroute {*}[lindex $item 6]
}

# Pins that an earlier repair session's route found without access point
# (DRT-1231): their nets are rerouted unless protected, and no blockage is
# put within 0.1 um of their cells
set access_file [eco::setting RECLAIM_REPAIR_ACCESS]
set keep_clear {}
set access_nets {}
if {$access_file ne ""} {
  foreach item [eco::access_pins $access_file] {
    lassign $item object box
    lappend keep_clear [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                          [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
    set name [[$object getNet] getName]
    if {$name ni $protected} {
      lappend reroute $name
      lappend access_nets $name
    }
  }
}
set reroute [lsort -unique $reroute]
set access_nets [lsort -unique $access_nets]
set wires [dict create]
foreach name $protected {
  dict set wires $name [canonical::wire_text [$block findNet $name]]
}

# Reroute with the protected wires held
global_route -start_incremental
eco::destroy_wires $reroute
global_route -end_incremental
set hold_list {}
foreach name $protected {
  if {$name ni $reroute} {
    lappend hold_list $name
  }
}
set held [eco::hold $hold_list]

# Held shapes of each marker's own nets on its layer, blocked wider
set tech [ord::get_db_tech]
set blockages {}
set seen [dict create]
foreach item $plan {
  lassign $item layer_name x0 y0 x1 y1 fixed
  set layer [$tech findLayer $layer_name]
  for {set bx [expr {($x0 - $near) / 2000}]} {$bx <= ($x1 + $near) / 2000} {incr bx} {
    for {set by [expr {($y0 - $near) / 2000}]} {$by <= ($y1 + $near) / 2000} {incr by} {
      set key [list $layer_name $bx $by]
      if {![dict exists $eco::held_bins $key]} {
        continue
      }
      foreach shape [dict get $eco::held_bins $key] {
        lassign $shape net sx0 sy0 sx1 sy1
        if {$net ni $fixed || [dict exists $seen $layer_name $shape]
            || $sx0 > $x1 + $near || $sx1 < $x0 - $near || $sy0 > $y1 + $near || $sy1 < $y0 - $near} {
          continue
        }
        dict set seen $layer_name $shape 1
        set clear 1
        foreach area $keep_clear {
          lassign $area kx0 ky0 kx1 ky1
          if {$sx0 - $bloat < $kx1 && $sx1 + $bloat > $kx0 && $sy0 - $bloat < $ky1 && $sy1 + $bloat > $ky0} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        lappend blockages [odb::dbObstruction_create $block $layer \
                             [expr {$sx0 - $bloat}] [expr {$sy0 - $bloat}] \
                             [expr {$sx1 + $bloat}] [expr {$sy1 + $bloat}]]
      }
    }
  }
}
eco::say "repair: [llength $reroute] nets, [llength $blockages] blockages"

# The router computes pin access afresh beside the blockages, and it
# crashes or stops with DRT-0300 where the database still holds the access
# that the round's session stored, so that is cleared first.
set cleared [eco::clear_pin_access 1]

# A pin without access point (DRT-1231) exits with code 3; the round's
# session reads the pins from this session's log and runs it again
# At full size the router's stubborn-tiles pass (from its sixth iteration)
# grew past 30 GB and was killed, while the markers stayed the same from
# the fourth, so the repair stops after the guides-tiles pass.
if {[catch {detailed_route -output_drc $dir/route.rpt -verbose 1 -droute_end_iter 5} message]} {
  if {[regexp {DRT-1231} $message]} {
    eco::stop 3 "repair route stopped on a pin without access point (DRT-1231)"
  }
  eco::stop 1 "repair route failed: $message"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
eco::release $held

# Protected wires, compared with the input
set changed 0
dict for {name text} $wires {
  if {[canonical::wire_text [$block findNet $name]] ne $text} {
    incr changed
  }
}

# Outputs
write_db $dir/design.odb
write_def $dir/design.def
write_verilog -remove_cells [eco::physical_masters] $dir/design.v
if {$rules ne ""} {
  eco::extract_corners $rules $corners $dir ""
}
set channel [open $dir/result.tsv w]
puts $channel [list nets $reroute blockages [llength $blockages] protected_changed $changed \
                 access_nets $access_nets pin_access_cleared $cleared]
close $channel
eco::say "repair: done"
