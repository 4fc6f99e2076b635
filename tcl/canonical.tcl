# ----------------------------------------------------------------------------
# canonical.tcl : canonical dump of a database for fingerprints
# ----------------------------------------------------------------------------

namespace eval canonical {
  variable decoder ""
}

# Wire of a net as DEF-style paths, full coordinates, one path after another
proc canonical::wire_text {net} {
  variable decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "-"
  }
  if {$decoder eq ""} {
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set points [dict create]
  set text {}
  while {1} {
    switch -- [$decoder next] {
      0 {
        lappend text NEW [[$decoder getLayer] getName] [$decoder getWireType]
      }
      1 {
        set junction [$decoder getJunctionValue]
        lappend text NEW [[$decoder getLayer] getName] [$decoder getWireType] \
          "( [dict get $points $junction] )"
      }
      2 {
        set junction [$decoder getJunctionValue]
        lappend text NEW [[$decoder getLayer] getName] SHORT \
          "( [dict get $points $junction] )"
      }
      3 {
        lappend text NEW [[$decoder getLayer] getName] VIRTUAL
      }
      4 {
        set point [$decoder getPoint]
        dict set points [$decoder getJunctionId] $point
        lappend text "( $point )"
      }
      5 {
        set point [$decoder getPoint_ext]
        dict set points [$decoder getJunctionId] [lrange $point 0 1]
        lappend text "( $point )"
      }
      6 {
        lappend text [[$decoder getVia] getName]
      }
      7 {
        lappend text [[$decoder getTechVia] getName]
      }
      8 {
        # The decoder cannot hand a rectangle to Tcl, so its four offsets are
        # read from the raw wire data that follows the opcode.
        set index [$decoder getJunctionId]
        set box {}
        for {set k 0} {$k < 4} {incr k} {
          lappend box [$wire getData [expr {$index + $k}]]
        }
        lappend text "RECT ( $box )"
      }
      11 {
        lappend text TAPERRULE [[[$decoder getRule] getNonDefaultRule] getName]
      }
      12 {
        break
      }
    }
  }
  return [join $text " "]
}

proc canonical::net_is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Writes the canonical dump of the loaded block, or of the named nets only
proc canonical::write {path {net_names {}}} {
  set block [ord::get_db_block]
  set lines {}

  if {$net_names eq {}} {
    foreach inst [$block getInsts] {
      lappend lines [join [list instance [$inst getName] \
                             [[$inst getMaster] getName] \
                             {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus] \
                             [expr {[$inst isDoNotTouch] ? 1 : 0}]] "\t"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lappend lines [join [list pin [$inst getName] \
                               [[$iterm getMTerm] getName] [$net getName]] "\t"]
      }
    }
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend lines [join [list pin - [$bterm getName] [$net getName]] "\t"]
      }
    }
    set nets [$block getNets]
  } else {
    set nets {}
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend lines [join [list net $name missing] "\t"]
      } else {
        lappend nets $net
      }
    }
  }

  foreach net $nets {
    set wire "-"
    if {[net_is_signal $net]} {
      set wire [wire_text $net]
    }
    lappend lines [join [list net [$net getName] \
                           [expr {[$net isDoNotTouch] ? 1 : 0}] $wire] "\t"]
  }

  set channel [open $path w]
  fconfigure $channel -translation lf -encoding utf-8
  puts $channel [join [lsort $lines] "\n"]
  close $channel
  return [llength $lines]
}

# Run on its own, the script dumps RECLAIM_ODB into RECLAIM_OUT. Scripts
# that source it for its procedures set ::reclaim_library first.
if {![info exists ::reclaim_library]} {
  foreach name {RECLAIM_ODB RECLAIM_OUT} {
    if {![info exists ::env($name)]} {
      puts stderr "reclaim-canonical: $name is not set"
      exit 2
    }
  }
  read_db $::env(RECLAIM_ODB)
  set start [clock milliseconds]
  set count [canonical::write $::env(RECLAIM_OUT).tmp]
  file rename -force $::env(RECLAIM_OUT).tmp $::env(RECLAIM_OUT)
  puts "reclaim-canonical: $count lines in [expr {[clock milliseconds] - $start}] ms"
}
