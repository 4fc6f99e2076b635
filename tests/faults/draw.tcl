#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# draw.tcl : draw planted faults into faults.tsv
# ----------------------------------------------------------------------------
#
# Usage: tclsh tests/faults/draw.tcl -seed N ?SLOT ...?
# Each slot named (all by default) gets one new row. Rows are only added.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
source [file join $here operators.tcl]
set table [file join $here faults.tsv]

# Slots: the files a fault is drawn over, and the checks that must catch it
set slots [dict create]
foreach {slot files check} {
  floors      {tool/src/floors.rs}                          unit
  changes     {tool/src/changes.rs}                         unit
  options     {tool/src/options.rs}                         unit
  protect     {tool/src/protect.rs}                         unit
  eco_changes {tcl/changes.tcl}                             tcl
  constraints {flow/imgpipe/func.sdc flow/imgpipe/test.sdc} check,signoff-sdc
} {
  dict set slots $slot [list $files $check]
}

# Arguments
set seed ""
set chosen {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {$word eq "-seed"} {
    incr i
    set seed [lindex $argv $i]
  } elseif {[dict exists $slots $word]} {
    lappend chosen $word
  } else {
    puts stderr "draw.tcl: unknown slot or option '$word' (slots: [dict keys $slots])"
    exit 2
  }
}
if {![string is integer -strict $seed]} {
  puts stderr "usage: tclsh tests/faults/draw.tcl -seed N ?SLOT ...?"
  exit 2
}
if {$chosen eq {}} {
  set chosen [dict keys $slots]
}
expr {srand($seed)}

# Existing rows
set rows {}
if {[file exists $table]} {
  set rows [fault::read_table $table]
}
set taken [dict create]
set last 0
foreach row $rows {
  dict set taken [list [dict get $row file] [dict get $row line]] 1
  regexp {^F([0-9]+)$} [dict get $row id] -> number
  set last [expr {max($last, $number)}]
}

proc pick {items} {
  return [lindex $items [expr {int(rand() * [llength $items])}]]
}

# Draw
set added {}
foreach slot $chosen {
  lassign [dict get $slots $slot] files check
  set candidates {}
  foreach file $files {
    set language [fault::language $file]
    set lines [fault::read_lines [file join $root $file]]
    set count [dict create]
    foreach line $lines {
      dict incr count [string trim $line]
    }
    foreach number [fault::code_lines $lines $language] {
      set line [lindex $lines [expr {$number - 1}]]
      set text [string trim $line]
      if {[dict get $count $text] > 1 || [string first "\t" $text] >= 0
          || [dict exists $taken [list $file $text]]} {
        continue
      }
      set previous [fault::previous_code $lines $language $number]
      set operators {}
      foreach operator [fault::allowed $language] {
        set sites [llength [fault::sites $line $language $operator $previous]]
        if {$sites > 0} {
          lappend operators $operator $sites
        }
      }
      if {$operators ne {}} {
        lappend candidates [list $file $number $text $operators]
      }
    }
  }
  if {$candidates eq {}} {
    puts stderr "draw.tcl: slot $slot has no line left to draw"
    exit 1
  }

  lassign [pick $candidates] file number text operators
  set operator [pick [dict keys $operators]]
  set at [expr {1 + int(rand() * [dict get $operators $operator])}]
  incr last
  set id F$last
  dict set taken [list $file $text] 1
  lappend added [join [list $id $file $text $operator $at $check -] "\t"]
  puts "draw.tcl: $id $file:$number $operator at $at ([llength $candidates] candidate lines)"
}

# Append
set new [expr {![file exists $table]}]
set channel [open $table a]
fconfigure $channel -translation lf
if {$new} {
  puts $channel [join $fault::columns "\t"]
}
puts $channel "# draw.tcl -seed $seed $chosen"
puts $channel [join $added "\n"]
close $channel
