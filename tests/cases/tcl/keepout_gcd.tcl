#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# keepout_gcd.tcl : keep-out of held rule-drawn wires on gcd
# ----------------------------------------------------------------------------

# Fixture and output folders
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
set fixture [file join $root build tcl dev]
if {[info exists env(RECLAIM_FIXTURE)]} {
  set fixture $env(RECLAIM_FIXTURE)
}
set out [file join $root build tcl tests keepout]
if {[info exists env(RECLAIM_TEST_OUT)]} {
  set out $env(RECLAIM_TEST_OUT)
}

# "--plant NAME" puts a fault into the sessions named, after eco.tcl is
# sourced there, and the checks named must then fail:
#   no-keepout    rule_keepout returns no strip (hold and ECO sessions):
#                 "two blockages beside each rule segment", "rerouted wires
#                 keep the rule spacing"
#   wide          each rule segment is held as one box widened by its strips,
#                 with no blockage (hold and ECO sessions): "rule segments
#                 held as drawn", "two blockages beside each rule segment",
#                 "nothing else held"
#   wide-spacing  each blockage takes the width of its segment and both
#                 strips for spacing (hold and ECO sessions): "blockages take
#                 the layer's minimum width for spacing"
#   bloat         rule_keepout returns strips of the layer's spacing on all
#                 four sides of every box (hold session): "no other blockage
#                 added"
#   via-shift     held vias are placed 1 DBU to the right (hold session):
#                 "vias held as drawn", "nothing else held"
#   no-release    release leaves the blockages in place (hold and ECO
#                 sessions): "blockages removed on release", "no blockage
#                 written"
#   drop-wire     release drops the held wire instead of putting it back
#                 (hold session): "released wires equal the start", "rule nets
#                 released as drawn"
#   quiet-rip     the ECO session also destroys the wires of 20 signal nets
#                 that no line names, and reports none of them: "unlisted nets
#                 keep their wires"
#   unwired-rule  the rule-drawn nets lose their wires before the hold, and
#                 the ECO session runs on that copy: "rule-drawn segments
#                 found", "neighbour nets found at the start", "neighbouring
#                 shapes checked"
set plant [expr {[lindex $argv 0] eq "--plant" ? [lindex $argv 1] : ""}]
set plants {
  no-keepout {
    sessions {hold eco}
    text {
      proc eco::rule_keepout {layer box rule axis} {
        return {}
      }
    }
  }
  wide {
    sessions {hold eco}
    text {
      set lines [split [info body eco::hold] "\n"]
      set first [lsearch -regexp $lines {foreach strip \[rule_keepout }]
      if {$first < 1 || ![regexp {^\s*odb::dbSBox_create \$swire \$layer \{\*\}\$box NONE\s*$} \
                            [lindex $lines [expr {$first - 1}]]]} {
        error "plant wide does not apply: eco::hold draws no box followed by its strips"
      }
      regexp {^\s*} [lindex $lines $first] indent
      set last [lsearch -exact -start $first $lines "$indent\}"]
      if {$last < 0} {
        error "plant wide does not apply: no end to the strips of eco::hold"
      }
      set lines [lreplace $lines [expr {$first - 1}] $last {
        set wide $box
        foreach strip [rule_keepout $layer $box $rule $axis] {
          lassign $wide x0 y0 x1 y1
          lassign $strip sx0 sy0 sx1 sy1
          set wide [list [expr {min($x0, $sx0)}] [expr {min($y0, $sy0)}] \
                      [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}]]
        }
        odb::dbSBox_create $swire $layer {*}$wide NONE
      }]
      proc eco::hold [info args eco::hold] [join $lines "\n"]
    }
  }
  wide-spacing {
    sessions {hold eco}
    text {
      set line {$blockage setEffectiveWidth [$layer getWidth]}
      if {[string first $line [info body eco::hold]] < 0} {
        error "plant wide-spacing does not apply: eco::hold sets no effective width"
      }
      proc eco::hold [info args eco::hold] [string map [list $line {
        lassign $box x0 y0 x1 y1
        lassign $strip sx0 sy0 sx1 sy1
        $blockage setEffectiveWidth [expr {$axis eq "x" ? $y1 - $y0 + 2 * ($sy1 - $sy0)
                                           : $x1 - $x0 + 2 * ($sx1 - $sx0)}]
      }] [info body eco::hold]]
    }
  }
  bloat {
    sessions hold
    text {
      proc eco::rule_keepout {layer box rule axis} {
        set extra [$layer getSpacing]
        lassign $box x0 y0 x1 y1
        return [list [list $x0 [expr {$y0 - $extra}] $x1 $y0] \
                  [list $x0 $y1 $x1 [expr {$y1 + $extra}]] \
                  [list [expr {$x0 - $extra}] $y0 $x0 $y1] \
                  [list $x1 $y0 [expr {$x1 + $extra}] $y1]]
      }
    }
  }
  via-shift {
    sessions hold
    text {
      rename odb::dbSBox_create odb::planted_sbox_create
      proc odb::dbSBox_create {args} {
        if {[llength $args] == 5} {
          lset args 2 [expr {[lindex $args 2] + 1}]
        }
        return [odb::planted_sbox_create {*}$args]
      }
    }
  }
  no-release {
    sessions {hold eco}
    text {
      rename odb::dbObstruction_destroy odb::planted_obstruction_destroy
      proc odb::dbObstruction_destroy {args} {
      }
    }
  }
  drop-wire {
    sessions hold
    text {
      rename eco::release eco::planted_release
      proc eco::release {held} {
        eco::planted_release $held
        foreach {net kept} $held {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
  }
  quiet-rip {
    sessions eco
    text {
      rename eco::destroy_wires eco::planted_destroy_wires
      proc eco::destroy_wires {names} {
        set count [eco::planted_destroy_wires $names]
        set quiet 0
        foreach net [[ord::get_db_block] getNets] {
          if {$quiet < 20 && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
              && [$net getName] ni $names} {
            odb::dbWire_destroy [$net getWire]
            incr quiet
          }
        }
        return $count
      }
    }
  }
  unwired-rule {
    sessions {}
    text {}
  }
}
if {$plant ne "" && ![dict exists $plants $plant]} {
  puts "FAIL  unknown plant $plant (one of [join [dict keys $plants] {, }])"
  exit 1
}
proc plant_text {session} {
  global plant plants
  if {$plant eq "" || $session ni [dict get $plants $plant sessions]} {
    return ""
  }
  return [dict get $plants $plant text]
}

set test_name keepout_gcd
source [file join $here harness.tcl]

# Lines of a file written as Tcl lists
proc rows {path} {
  set table {}
  foreach line [split [string trim [slurp $path]] "\n"] {
    if {$line ne ""} {
      lappend table $line
    }
  }
  return $table
}

# ----------------------------------------------------------------------------
# DEF wiring
# ----------------------------------------------------------------------------

# Nets of a DEF file as a dict: name -> {rule NAME paths {{layer taper items} ...}}.
# The taper field is "net" for the net's own rule, "" for TAPER and a rule
# name for TAPERRULE. Anything this reader does not know is an error.
proc def_nets {path} {
  set text [slurp $path]
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0} {
    error "$path has no NETS section"
  }
  set tokens [regexp -all -inline {\S+} [string range $text $first $last]]
  set count [lindex $tokens 1]
  if {[lindex $tokens 0] ne "NETS" || ![string is integer -strict $count] || [lindex $tokens 2] ne ";"} {
    error "$path: NETS section starts with '[lrange $tokens 0 2]'"
  }
  set tokens [lrange $tokens 3 end]
  set size [llength $tokens]
  set nets [dict create]
  set i 0
  while {$i < $size} {
    if {[lindex $tokens $i] ne "-"} {
      error "$path: a net starts with '[lindex $tokens $i]'"
    }
    set name [lindex $tokens [incr i]]
    incr i
    set rule ""
    set paths {}
    while {1} {
      if {$i >= $size} {
        error "$path: net $name has no closing ';'"
      }
      set token [lindex $tokens $i]
      if {$token eq ";"} {
        incr i
        break
      }
      if {$token eq "("} {
        set close [lsearch -exact -start $i $tokens ")"]
        if {$close < 0} {
          error "$path: net $name has an open connection"
        }
        set i [expr {$close + 1}]
        continue
      }
      if {$token ne "+"} {
        error "$path: net $name has '$token' where '+' belongs"
      }
      set keyword [lindex $tokens [incr i]]
      incr i
      switch -- $keyword {
        USE - SOURCE - WEIGHT {
          incr i
        }
        NONDEFAULTRULE {
          set rule [lindex $tokens $i]
          incr i
        }
        ROUTED - FIXED - COVER {
          set i [def_wiring $tokens $i paths $name]
        }
        default {
          error "$path: net $name has '+ $keyword', which this test does not read"
        }
      }
    }
    if {[dict exists $nets $name]} {
      error "$path: net $name is listed twice"
    }
    dict set nets $name [dict create rule $rule paths $paths]
  }
  if {[dict size $nets] != $count} {
    error "$path: NETS gives $count nets and lists [dict size $nets]"
  }
  return $nets
}

# Reads one wiring statement from index i; returns the index of the '+' or
# ';' that ends it
proc def_wiring {tokens i paths_name net} {
  upvar 1 $paths_name paths
  set layer ""
  set taper net
  set items {}
  set expect layer
  while {1} {
    set token [lindex $tokens $i]
    if {$token in {+ ; ""} || $token eq "NEW"} {
      if {$layer eq ""} {
        error "net $net has a path without a layer"
      }
      lappend paths [list $layer $taper $items]
      if {$token ne "NEW"} {
        return $i
      }
      set layer ""
      set taper net
      set items {}
      set expect layer
      incr i
      continue
    }
    if {$expect eq "layer"} {
      set layer $token
      set expect taper
      incr i
      continue
    }
    if {$expect eq "taper" && $token eq "TAPER"} {
      set taper ""
      incr i
      continue
    }
    if {$expect eq "taper" && $token eq "TAPERRULE"} {
      set taper [lindex $tokens [expr {$i + 1}]]
      incr i 2
      continue
    }
    set expect items
    if {$token eq "("} {
      set close [lsearch -exact -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      if {$close < 0 || [llength $values] ni {2 3}} {
        error "net $net has a point '[lrange $tokens $i [expr {$i + 4}]]'"
      }
      lappend items [list point {*}$values]
      set i [expr {$close + 1}]
      continue
    }
    if {$token eq "RECT"} {
      set values [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]]
      if {[lindex $values 0] ne "(" || [lindex $values 5] ne ")"} {
        error "net $net has a patch '$values'"
      }
      lappend items [list rect {*}[lrange $values 1 4]]
      incr i 7
      continue
    }
    if {$token in {VIRTUAL STYLE MASK SHAPE}} {
      error "net $net has '$token', which this test does not read"
    }
    lappend items [list via $token]
    incr i
  }
}

# Rectangle of a straight segment with its end extensions
proc segment_box {from to width} {
  lassign $from x0 y0 e0
  lassign $to x1 y1 e1
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
  }
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
  }
  if {$x0 == $x1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
  }
  error "diagonal segment from $from to $to"
}

# Shapes of one DEF net, as drawn:
#   segment LAYER RULE HORIZONTAL {x0 y0 x1 y1}
#   patch LAYER {x0 y0 x1 y1}
#   via NAME X Y
proc net_shapes {name net} {
  global layers rule_layers vias
  set shapes {}
  foreach path [dict get $net paths] {
    lassign $path layer taper items
    set rule [expr {$taper eq "net" ? [dict get $net rule] : $taper}]
    if {![dict exists $layers $layer]} {
      error "net $name: unknown layer $layer"
    }
    set previous {}
    foreach item $items {
      if {$rule ne "" && ![dict exists $rule_layers $rule $layer]} {
        error "net $name: rule $rule has no layer $layer"
      }
      set width [expr {$rule eq "" ? [dict get $layers $layer width]
                       : [dict get $rule_layers $rule $layer width]}]
      switch -- [lindex $item 0] {
        point {
          lassign [lrange $item 1 end] x y extension
          if {$x eq "*" || $y eq "*"} {
            if {$previous eq {}} {
              error "net $name: '*' in the first point of a path"
            }
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
          }
          if {$extension eq ""} {
            set extension [expr {$width / 2}]
          }
          foreach number [list $x $y $extension] {
            if {![string is integer -strict $number]} {
              error "net $name: point '$item' is not in DBU"
            }
          }
          set point [list $x $y $extension]
          if {$previous ne {} && [lrange $previous 0 1] ne [list $x $y]} {
            lappend shapes [list segment $layer $rule [expr {[lindex $previous 1] == $y}] \
                              [segment_box $previous $point $width]]
          }
          set previous $point
        }
        via {
          set via [lindex $item 1]
          if {![dict exists $vias $via] || $previous eq {}} {
            error "net $name: via $via is unknown or has no point"
          }
          lassign $previous x y
          lappend shapes [list via $via $x $y]
          set bottom [dict get $vias $via bottom]
          set top [dict get $vias $via top]
          if {$layer eq $bottom} {
            set layer $top
          } elseif {$layer eq $top} {
            set layer $bottom
          } else {
            error "net $name: via $via does not reach $layer"
          }
          set width [expr {$rule eq "" ? [dict get $layers $layer width]
                           : [dict get $rule_layers $rule $layer width]}]
          set previous [list $x $y [expr {$width / 2}]]
        }
        rect {
          if {$previous eq {}} {
            error "net $name: patch with no point"
          }
          lassign $previous x y
          lassign [lrange $item 1 end] dx0 dy0 dx1 dy1
          lappend shapes [list patch $layer [list [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                               [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        }
      }
    }
  }
  return $shapes
}

# Metal of a net's shapes as {layer x0 y0 x1 y1}, via metal included
proc net_metal {shapes} {
  global vias
  set metal {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lappend metal [list [lindex $shape 1] {*}[lindex $shape 4]]
      }
      patch {
        lappend metal [list [lindex $shape 1] {*}[lindex $shape 2]]
      }
      via {
        lassign $shape kind via x y
        foreach box [dict get $vias $via boxes] {
          lassign $box layer x0 y0 x1 y1
          lappend metal [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      }
    }
  }
  return $metal
}

# Gap between a segment and a box on its layer that runs beside it, or ""
# where they do not run side by side. A negative gap is an overlap.
proc side_gap {horizontal segment box} {
  lassign $segment sx0 sy0 sx1 sy1
  lassign $box bx0 by0 bx1 by1
  if {$horizontal} {
    if {min($sx1, $bx1) - max($sx0, $bx0) <= 0} {
      return ""
    }
    return [expr {max($by0 - $sy1, $sy0 - $by1)}]
  }
  if {min($sy1, $by1) - max($sy0, $by0) <= 0} {
    return ""
  }
  return [expr {max($bx0 - $sx1, $sx0 - $bx1)}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set odb [file join $fixture results asap7 gcd base 6_final.odb]
foreach path [list $odb $fixture/fill.cells] {
  if {![file readable $path]} {
    puts "FAIL  fixture: cannot read $path (run make -C tests/cases/tcl/gcd)"
    exit 1
  }
}
file delete -force $out
file mkdir $out
set eco [file join $root tcl eco.tcl]
set canonical [file join $root tcl canonical.tcl]

# Obstructions of a block, one sorted list a line:
#   layer x0 y0 x1 y1 effective_width min_spacing instance slot fill pushed_down
set obstruction_lines {
proc obstruction_lines {block} {
  set lines {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set instance [$obstruction getInstance]
    lappend lines [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                     [expr {[$obstruction hasEffectiveWidth] ? [$obstruction getEffectiveWidth] : "-"}] \
                     [expr {[$obstruction hasMinSpacing] ? [$obstruction getMinSpacing] : "-"}] \
                     [expr {$instance eq "NULL" ? "-" : [$instance getName]}] \
                     [$obstruction isSlotObstruction] [$obstruction isFillObstruction] \
                     [$obstruction isPushedDown]]
  }
  return [lsort $lines]
}
}

# Canonical dump and obstructions of a written database
set dump $out/dump.tcl
spit $dump [string map [list @CANONICAL@ [list $canonical] @OBSTRUCTIONS@ $obstruction_lines] {
set ::reclaim_library 1
source @CANONICAL@
@OBSTRUCTIONS@
read_db $::env(RECLAIM_ODB)
canonical::write $::env(RECLAIM_OUT).txt
set channel [open $::env(RECLAIM_OUT).obstructions w]
puts -nonewline $channel [join [obstruction_lines [ord::get_db_block]] "\n"]
close $channel
}]

# ----------------------------------------------------------------------------
# Hold and release in one session
# ----------------------------------------------------------------------------

set unwire [expr {$plant eq "unwired-rule" ? 1 : 0}]
spit $out/hold.tcl [string map [list @ECO@ [list $eco] @PLANT@ [plant_text hold] @UNWIRE@ $unwire \
                                  @OBSTRUCTIONS@ $obstruction_lines] {
set ::reclaim_eco_library 1
source @ECO@
@PLANT@
@OBSTRUCTIONS@
set out $::env(RECLAIM_OUT)
read_db $::env(RECLAIM_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {@UNWIRE@} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $out/start.odb
write_def $out/start.def

# Layers, rules and vias
set channel [open $out/layers.txt w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $channel [list [$layer getName] [$layer getWidth] [$layer getSpacing] [$layer getPitch] \
                     [$layer getMinWidth]]
  }
}
close $channel
set channel [open $out/rules.txt w]
foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $channel [list [$rule getName] [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
  }
}
close $channel
set channel [open $out/vias.txt w]
foreach via [concat [$tech getVias] [$block getVias]] {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $channel [list [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $boxes]
}
close $channel

# Signal nets: name, rule, protected
set channel [open $out/nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set protected [expr {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]}]
  foreach iterm [$net getITerms] {
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
      set protected 1
    }
  }
  puts $channel [list [$net getName] [expr {$rule eq "NULL" ? "" : [$rule getName]}] $protected]
}
close $channel

# Every wired signal net held and its special shapes dumped
set names {}
set special_before 0
set swires_before 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr special_before [$net isSpecial]
  incr swires_before [llength [$net getSWires]]
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    lappend names [$net getName]
  }
}
set channel [open $out/obstructions.start w]
puts -nonewline $channel [join [obstruction_lines $block] "\n"]
close $channel
set held [eco::hold $names]
set channel [open $out/obstructions.held w]
puts -nonewline $channel [join [obstruction_lines $block] "\n"]
close $channel
set channel [open $out/held.txt w]
foreach {net kept} $held {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        puts $channel [list [$net getName] via [$via getName] {*}[$sbox getViaXY]]
      } else {
        puts $channel [list [$net getName] box [[$sbox getTechLayer] getName] \
                         [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
close $channel

# Released
eco::release $held
set channel [open $out/obstructions.released w]
puts -nonewline $channel [join [obstruction_lines $block] "\n"]
close $channel
set special_after 0
set swires_after 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr special_after [$net isSpecial]
    incr swires_after [llength [$net getSWires]]
  }
}
set channel [open $out/counts.txt w]
puts $channel [list [expr {[llength $held] / 2}] $special_before $special_after \
                   $swires_before $swires_after]
close $channel
write_db $out/released.odb
}]

lassign [run $out/hold.tcl [list RECLAIM_ODB $odb RECLAIM_OUT $out] $out/hold.log] code output seconds
puts [format "%-22s %6.1fs" "hold and release" $seconds]
set hold_ok [expr {$code == 0 && [file exists $out/counts.txt] && [file exists $out/released.odb]}]
check "hold session exits 0" $hold_ok "exit $code: [lindex [split [string trim $output] \n] end]"
if {!$hold_ok} {
  puts "keepout_gcd: the hold session failed, nothing else can be checked"
  exit 1
}

# Tables of the session
set layers [dict create]
set level 0
foreach row [rows $out/layers.txt] {
  lassign $row name width spacing pitch min_width
  dict set layers $name [dict create width $width spacing $spacing pitch $pitch min_width $min_width \
                           level [incr level]]
}
set rule_layers [dict create]
foreach row [rows $out/rules.txt] {
  lassign $row rule layer width spacing
  dict set rule_layers $rule $layer [dict create width $width spacing $spacing]
}
set vias [dict create]
foreach row [rows $out/vias.txt] {
  lassign $row name bottom top boxes
  dict set vias $name [dict create bottom $bottom top $top boxes $boxes]
}
set net_rules [dict create]
set protected [dict create]
foreach row [rows $out/nets.txt] {
  lassign $row name rule guarded
  dict set net_rules $name $rule
  dict set protected $name $guarded
}

# ----------------------------------------------------------------------------
# Held shapes against the start's wires
# ----------------------------------------------------------------------------

if {[catch {def_nets $out/start.def} start_nets]} {
  check "start DEF read" 0 $start_nets
  exit 1
}
set start_shapes [dict create]
dict for {name net} $start_nets {
  if {[catch {net_shapes $name $net} shapes]} {
    check "start DEF read" 0 $shapes
    exit 1
  }
  dict set start_shapes $name $shapes
}
check "start DEF read" [expr {[dict size $start_shapes] > 0}]

# What each held net should show: every segment, via and patch as drawn
set expected [dict create]
set rule_segments {}
set counts [dict create rule 0 plain 0 via 0 patch 0]
dict for {name shapes} $start_shapes {
  set items {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape kind layer rule horizontal box
        set kind [expr {$rule eq "" ? "plain" : "rule"}]
        lappend items [list $kind [list box $layer {*}$box]]
        dict incr counts $kind
        if {$rule ne ""} {
          lappend rule_segments [list $name $layer $rule $horizontal $box]
        }
      }
      patch {
        lappend items [list patch [list box [lindex $shape 1] {*}[lindex $shape 2]]]
        dict incr counts patch
      }
      via {
        lappend items [list via [lrange $shape 0 end]]
        dict incr counts via
      }
    }
  }
  if {$items ne {}} {
    dict set expected $name $items
  }
}

set held [dict create]
foreach row [rows $out/held.txt] {
  dict lappend held [lindex $row 0] [lrange $row 1 end]
}

# Each expected shape takes one matching held shape of its net
set missing [dict create rule {} plain {} via {} patch {}]
set extra_shapes {}
dict for {name items} $expected {
  set pool [dict create]
  if {[dict exists $held $name]} {
    foreach shape [dict get $held $name] {
      dict incr pool $shape
    }
  }
  foreach item $items {
    lassign $item kind shape
    if {[dict exists $pool $shape] && [dict get $pool $shape] > 0} {
      dict incr pool $shape -1
    } else {
      dict lappend missing $kind [list $name {*}$shape]
    }
  }
  dict for {shape left} $pool {
    if {$left > 0} {
      lappend extra_shapes [list $name {*}$shape]
    }
  }
}
dict for {name shapes} $held {
  if {![dict exists $expected $name]} {
    lappend extra_shapes [list $name {*}[lindex $shapes 0]]
  }
}

lassign [rows $out/counts.txt] held_counts
lassign $held_counts held_nets special_before special_after swires_before swires_after
set rule_nets [lsort -unique [lmap item $rule_segments {lindex $item 0}]]
puts [format "held: %d nets, %d rule segments (%s), %d segments without a rule, %d vias, %d patches" \
        $held_nets [dict get $counts rule] [join $rule_nets " "] [dict get $counts plain] \
        [dict get $counts via] [dict get $counts patch]]

check "rule-drawn segments found" [expr {[dict get $counts rule] > 0}] \
  "no net of the fixture is drawn under a non-default rule"
check "every wired net held" [expr {$held_nets == [dict size $expected] && $held_nets > 0}] \
  "$held_nets held, [dict size $expected] wired in the DEF"
foreach {kind label} {rule "rule segments" plain "segments without a rule" via vias patch patches} {
  check "$label held as drawn" \
    [expr {[dict get $counts $kind] > 0 && [dict get $missing $kind] eq {}}] \
    "[llength [dict get $missing $kind]] not found, first [lrange [dict get $missing $kind] 0 2]"
}
check "nothing else held" [expr {$extra_shapes eq {}}] \
  "[llength $extra_shapes] held shapes not drawn, first [lrange $extra_shapes 0 2]"

# ----------------------------------------------------------------------------
# Blockages beside held rule segments
# ----------------------------------------------------------------------------

# Obstructions added by the hold, as a pool of {layer x0 y0 x1 y1} with the
# attributes of each
proc obstructions {path} {
  return [lmap line [split [string trim [slurp $path]] "\n"] {
    if {$line eq ""} continue
    set line
  }]
}
set start_obstructions [obstructions $out/obstructions.start]
set added [dict create]
set remaining [dict create]
foreach line $start_obstructions {
  dict incr remaining $line
}
foreach line [obstructions $out/obstructions.held] {
  if {[dict exists $remaining $line] && [dict get $remaining $line] > 0} {
    dict incr remaining $line -1
  } else {
    dict lappend added [lrange $line 0 4] [lrange $line 5 end]
  }
}
set removed {}
dict for {line left} $remaining {
  if {$left > 0} {
    lappend removed $line
  }
}

# Two strips per rule segment across its direction of travel, as long as the
# segment and as wide as the rule's spacing less the layer's
set blocked 0
set unspaced 0
set unblocked {}
set attributes {}
foreach segment $rule_segments {
  lassign $segment name layer rule horizontal box
  set extra [expr {[dict get $rule_layers $rule $layer spacing] - [dict get $layers $layer spacing]}]
  if {$extra <= 0} {
    incr unspaced
    continue
  }
  lassign $box x0 y0 x1 y1
  if {$horizontal} {
    set strips [list [list $layer $x0 [expr {$y0 - $extra}] $x1 $y0] \
                  [list $layer $x0 $y1 $x1 [expr {$y1 + $extra}]]]
  } else {
    set strips [list [list $layer [expr {$x0 - $extra}] $y0 $x0 $y1] \
                  [list $layer $x1 $y0 [expr {$x1 + $extra}] $y1]]
  }
  set found 0
  foreach strip $strips {
    if {![dict exists $added $strip] || [dict get $added $strip] eq {}} {
      continue
    }
    set taken [lindex [dict get $added $strip] 0]
    dict set added $strip [lrange [dict get $added $strip] 1 end]
    incr found
    set wanted [list [dict get $layers $layer min_width] - - 0 0 0]
    if {$taken ne $wanted} {
      lappend attributes [list $name $strip $taken]
    }
  }
  if {$found == 2} {
    incr blocked
  } else {
    lappend unblocked [list $name $found $segment]
  }
}
set others {}
dict for {strip left} $added {
  foreach item $left {
    lappend others [concat $strip $item]
  }
}
puts "blockages: [llength $start_obstructions] at the start, [expr {2 * $blocked}] beside $blocked\
  rule segments, $unspaced rule segments whose rule adds no spacing"

check "two blockages beside each rule segment" \
  [expr {$blocked > 0 && $unblocked eq {}}] \
  "[llength $unblocked] rule segments without both, first {net found segment} [lrange $unblocked 0 2]"
check "blockages take the layer's minimum width for spacing" \
  [expr {$blocked > 0 && $attributes eq {}}] \
  [expr {$blocked == 0 ? "no blockage found beside a rule segment"
         : "[llength $attributes] blockages with other attributes\
            {net strip {effective_width min_spacing instance slot fill pushed_down}},\
            first [lrange $attributes 0 2]"}]
check "no other blockage added" [expr {$others eq {} && $removed eq {}}] \
  "[llength $others] blockages beside no rule segment, first [lrange $others 0 2];\
   [llength $removed] of the start's removed"

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Canonical "net" lines of a dump by net name
proc net_lines {lines} {
  set found [dict create]
  foreach line $lines {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "net"} {
      dict set found [lindex $fields 1] $line
    }
  }
  return $found
}

set start_odb [expr {$unwire ? "$out/start.odb" : $odb}]
lassign [run $dump [list RECLAIM_ODB $start_odb RECLAIM_OUT $out/dump_start] $out/dump_start.log] \
  code output seconds
lassign [run $dump [list RECLAIM_ODB $out/released.odb RECLAIM_OUT $out/dump_released] \
           $out/dump_released.log] code2 output2 seconds
set dumped [expr {$code == 0 && $code2 == 0 && [file exists $out/dump_start.txt]
                  && [file exists $out/dump_released.txt]}]
check "canonical dumps" $dumped "exit $code and $code2"
if {!$dumped} {
  puts "keepout_gcd: the start cannot be dumped, nothing else can be checked"
  exit 1
}
set before [split [slurp $out/dump_start.txt] "\n"]
set start_nets_text [net_lines $before]
set after [split [slurp $out/dump_released.txt] "\n"]
set after_lines [dict create]
foreach line $after {
  dict set after_lines $line 1
}
set differ {}
foreach line $before {
  if {![dict exists $after_lines $line]} {
    lappend differ [lindex [split $line "\t"] 1]
  }
}
check "released wires equal the start" [expr {$before eq $after && [llength $before] > 0}] \
  "[llength $differ] lines differ, first nets [lrange $differ 0 4]"
set changed_rule_nets {}
foreach name $rule_nets {
  if {![dict exists $start_nets_text $name]
      || ![dict exists $after_lines [dict get $start_nets_text $name]]} {
    lappend changed_rule_nets $name
  }
}
check "rule nets released as drawn" [expr {$rule_nets ne {} && $changed_rule_nets eq {}}] \
  "changed: $changed_rule_nets"
check "no net left special" [expr {$special_after == $special_before && $swires_after == $swires_before}] \
  "$special_after special nets and $swires_after special wires after the release,\
   $special_before and $swires_before before"

# Blockages left by the release, in the session and in the written copy
set start_written [obstructions $out/dump_start.obstructions]
set left_in_session [obstructions $out/obstructions.released]
set left_written [obstructions $out/dump_released.obstructions]
check "blockages removed on release" \
  [expr {$left_in_session eq $start_obstructions && $left_written eq $start_written}] \
  "[llength $left_in_session] obstructions after the release and [llength $left_written] in its\
   database, [llength $start_obstructions] and [llength $start_written] at the start"

# ----------------------------------------------------------------------------
# Reroute beside held rule segments
# ----------------------------------------------------------------------------

# Rule segments of protected nets, as drawn: {net layer rule horizontal box}
proc rule_segments_of {shapes_of} {
  global protected
  set found {}
  dict for {name shapes} $shapes_of {
    if {![dict exists $protected $name] || ![dict get $protected $name]} {
      continue
    }
    foreach shape $shapes {
      lassign $shape kind layer rule horizontal box
      if {$kind eq "segment" && $rule ne ""} {
        lappend found [list $name $layer $rule $horizontal $box]
      }
    }
  }
  return $found
}

# Pairs of a net's metal and a rule segment that run side by side within
# two pitches: {net rule_net layer gap rule_spacing box segment}
proc neighbours {name metal segments} {
  global layers rule_layers
  set pairs {}
  foreach box $metal {
    set layer [lindex $box 0]
    foreach segment $segments {
      lassign $segment rule_net rule_layer rule horizontal drawn
      if {$rule_layer ne $layer || $rule_net eq $name} {
        continue
      }
      set gap [side_gap $horizontal $drawn [lrange $box 1 end]]
      if {$gap ne "" && $gap < 2 * [dict get $layers $layer pitch]} {
        lappend pairs [list $name $rule_net $layer $gap [dict get $rule_layers $rule $layer spacing] \
                         [lrange $box 1 end] $drawn]
      }
    }
  }
  return $pairs
}

set held_rule_segments [rule_segments_of $start_shapes]
set segments_by_layer [dict create]
foreach segment $held_rule_segments {
  dict incr segments_by_layer [lindex $segment 1]
}
puts "held rule segments by layer: [join [lmap {layer count} $segments_by_layer {list $layer $count}] {, }]"
set near {}
dict for {name shapes} $start_shapes {
  if {[dict get $protected $name] || [dict get $net_rules $name] ne ""} {
    continue
  }
  if {[neighbours $name [net_metal $shapes] $held_rule_segments] ne {}} {
    lappend near $name
  }
}
puts "signal nets within two pitches of a held rule segment: [llength $near]"
puts "  [join $near { }]"
check "neighbour nets found at the start" [expr {[llength $near] > 0}]

set body ""
foreach name $near {
  append body "reroute\t0\t$name\n"
}
spit $out/near.tsv "reclaim-changes\t1\nstart\t-\ndbu\t1000\n$body"

set common [list \
  RECLAIM_ODB              $start_odb \
  RECLAIM_RULES            $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  RECLAIM_SPEF_CORNERS     "slow 0 fast 0" \
  RECLAIM_FILL             [string trim [slurp $fixture/fill.cells]] \
  RECLAIM_MIN_LAYER        M2 \
  RECLAIM_MAX_LAYER        M7 \
  RECLAIM_CLOCK_MIN_LAYER  M4 \
  RECLAIM_LAYER_ADJUST     0.25 \
  RECLAIM_THREADS          3 \
  RECLAIM_NO_EDITS         1 \
  RECLAIM_SCRIPTS          [file join $root tcl]]

# A plant replaces procedures after eco.tcl is read as a library, and the
# session is then read again with those procedures kept.
set session $eco
set plant_text [plant_text eco]
if {$plant_text ne ""} {
  set session $out/planted_eco.tcl
  set planted_procs [lmap {line name} [regexp -all -inline -line {^\s*proc\s+(\S+)} $plant_text] \
                       {set name}]
  spit $session "set ::reclaim_eco_library 1
source [list $eco]
unset ::reclaim_eco_library
$plant_text
rename proc planted_proc
planted_proc proc {name arguments body} {
  if {\$name in {$planted_procs}} {
    return
  }
  uplevel 1 \[list planted_proc \$name \$arguments \$body\]
}
source [list $eco]
"
}
lassign [run $session [concat $common [list RECLAIM_CHANGES $out/near.tsv RECLAIM_OUT $out/near]] \
           $out/near.log] code output seconds
set values [report $out/near]
puts [format "%-22s %6.1fs" "eco, near nets" $seconds]
check "eco exits 0" [expr {$code == 0}] "exit $code: [lindex [split [string trim $output] \n] end]"
set rerouted [lsort -unique [concat [value $values rerouted_nets] [value $values nets_ripped]]]
set absent {}
foreach name $near {
  if {$name ni $rerouted} {
    lappend absent $name
  }
}
check "neighbour nets rerouted" [expr {$near ne {} && $absent eq {}}] "not rerouted: $absent"
puts "route: [value $values route_violations -] violations, [value $values nets_held -] nets held,\
  ripped [llength [value $values nets_ripped]]"

set result_shapes [dict create]
set read_error ""
if {[file exists $out/near/design.def]} {
  if {[catch {
    dict for {name net} [def_nets $out/near/design.def] {
      dict set result_shapes $name [net_shapes $name $net]
    }
  } read_error]} {
    set result_shapes [dict create]
  }
}
check "result DEF read" [expr {[dict size $result_shapes] > 0}] $read_error

set result_rule_segments [rule_segments_of $result_shapes]
check "held rule wires unchanged" \
  [expr {[value $values protected_changed x] eq "0"
         && [lsort $result_rule_segments] eq [lsort $held_rule_segments]}] \
  "protected_changed [value $values protected_changed -]: [value $values protected_changed_nets]"

set checked 0
set close {}
set by_layer [dict create]
foreach name $rerouted {
  if {![dict exists $result_shapes $name]} {
    continue
  }
  foreach pair [neighbours $name [net_metal [dict get $result_shapes $name]] $held_rule_segments] {
    lassign $pair net rule_net layer gap spacing
    incr checked
    dict lappend by_layer $layer $gap
    if {$gap < $spacing} {
      lappend close $pair
    }
  }
}
puts "neighbouring shapes checked: $checked, closer than the rule's spacing: [llength $close]"
dict for {layer gaps} $by_layer {
  puts [format "  %-4s %4d shapes, gaps %s DBU" $layer [llength $gaps] \
          [join [lsort -integer -unique $gaps] ,]]
}
check "neighbouring shapes checked" [expr {$checked > 0}] \
  "none of the rerouted nets runs beside a rule segment"
check "rerouted wires keep the rule spacing" [expr {$checked > 0 && $close eq {}}] \
  "[llength $close] shapes too close, first [lrange $close 0 2]"

# Wide-metal spacing applies from M4 up, so a rule segment there must be
# among the neighbours checked whenever the start has one
set upper_segments 0
dict for {layer count} $segments_by_layer {
  if {[dict get $layers $layer level] >= 4} {
    incr upper_segments $count
  }
}
set upper_checked 0
dict for {layer gaps} $by_layer {
  if {[dict get $layers $layer level] >= 4} {
    incr upper_checked [llength $gaps]
  }
}
if {$upper_segments > 0} {
  check "neighbouring shapes checked on M4 or above" [expr {$upper_checked > 0}] \
    "the start has held rule segments on [join [dict keys $segments_by_layer] {, }], and no rerouted\
     net runs beside one on M4 or above"
} else {
  puts "NOTE  the start has no held rule segment on M4 or above, so none is checked there"
}

# Blockages in the written database and its DEF
proc def_blockages {path} {
  if {[regexp -line {^BLOCKAGES\s+(\d+)\s*;} [slurp $path] -> count]} {
    return $count
  }
  return 0
}
lassign [run $dump [list RECLAIM_ODB $out/near/design.odb RECLAIM_OUT $out/dump_result] \
           $out/dump_result.log] code output seconds
set result_dumped [expr {$code == 0 && [file exists $out/dump_result.txt]}]
check "result dump" $result_dumped "exit $code: [lindex [split [string trim $output] \n] end]"
if {$result_dumped} {
  set written [obstructions $out/dump_result.obstructions]
  set def_before [def_blockages $out/start.def]
  set def_after [expr {[file exists $out/near/design.def] ? [def_blockages $out/near/design.def] : "-"}]
  puts "obstructions written: [llength $written] in the database, $def_after DEF blockages;\
    [llength $start_written] and $def_before at the start"
  check "no blockage written" [expr {$written eq $start_written && $def_after eq $def_before}] \
    "[llength $written] obstructions and $def_after DEF blockages written, first [lrange $written 0 2]"
}

# Signal nets that the session neither reroutes, rips, retries nor repairs
set touched [dict create]
foreach name [concat $near [value $values rerouted_nets] [value $values nets_ripped] \
                [value $values nets_rerouted_extra] [value $values repair_nets]] {
  dict set touched $name 1
}
set unlisted 0
set moved {}
if {$result_dumped} {
  set result_nets_text [net_lines [split [slurp $out/dump_result.txt] "\n"]]
  dict for {name rule} $net_rules {
    if {[dict exists $touched $name]} {
      continue
    }
    incr unlisted
    if {![dict exists $start_nets_text $name] || ![dict exists $result_nets_text $name]
        || [dict get $start_nets_text $name] ne [dict get $result_nets_text $name]} {
      lappend moved $name
    }
  }
}
puts "unlisted signal nets compared: $unlisted, changed: [llength $moved];\
  [dict size $touched] rerouted, ripped, retried or repaired\
  (repair nets [llength [value $values repair_nets]], repair taken [value $values repair_taken -])"
check "unlisted nets keep their wires" [expr {$unlisted > 0 && $moved eq {}}] \
  "[llength $moved] of $unlisted changed, first [lrange $moved 0 4]"

if {$plant ne ""} {
  puts "plant $plant: failed checks: [join $failed_checks {, }]"
}
if {$failures} {
  puts "keepout_gcd: $failures check(s) failed"
  exit 1
}
puts "keepout_gcd: all checks passed"
