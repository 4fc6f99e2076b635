#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# plant.tcl : plant one fault of faults.tsv in a copy
# ----------------------------------------------------------------------------
#
# Usage: tclsh tests/faults/plant.tcl ID COPY
# Exit 3 when the fault's line cannot be found in the copy.

set here [file dirname [file normalize [info script]]]
source [file join $here operators.tcl]

lassign $argv id copy
if {$id eq "" || ![file isdirectory $copy]} {
  puts stderr "usage: tclsh tests/faults/plant.tcl ID COPY"
  exit 2
}
set row ""
foreach candidate [fault::read_table [file join $here faults.tsv]] {
  if {[dict get $candidate id] eq $id} {
    set row $candidate
  }
}
if {$row eq ""} {
  puts stderr "plant.tcl: no fault $id in faults.tsv"
  exit 2
}
set file [dict get $row file]
set text [dict get $row line]
set operator [dict get $row operator]
set at [dict get $row at]
set language [fault::language $file]

proc stop {code message} {
  puts stderr "plant.tcl: $message"
  exit $code
}

# Spans {first last} (1-based, at most 12 lines) that read as `text` once
# blanks are ignored, so a statement split over lines is still found
proc spans {lines text} {
  set wanted [fault::normal $text]
  set found {}
  set count [llength $lines]
  for {set first 0} {$first < $count} {incr first} {
    if {[string trim [lindex $lines $first]] eq ""} {
      continue
    }
    set joined ""
    for {set last $first} {$last < min($count, $first + 12)} {incr last} {
      append joined [lindex $lines $last] "\n"
      set normal [fault::normal $joined]
      if {$normal eq $wanted && [string trim [lindex $lines $last]] ne ""} {
        lappend found [list [expr {$first + 1}] [expr {$last + 1}]]
        break
      }
      if {[string length $normal] >= [string length $wanted]} {
        break
      }
    }
  }
  return $found
}

# One line made of the span's lines, indented as its first
proc joined {lines first last} {
  set parts {}
  foreach line [lrange $lines [expr {$first - 1}] [expr {$last - 1}]] {
    regsub {\\\s*$} $line "" line
    lappend parts [string trim $line]
  }
  regexp {^\s*} [lindex $lines [expr {$first - 1}]] indent
  return $indent[join $parts " "]
}

# Length of the longest common subsequence of two strings
proc common {a b} {
  set previous [lrepeat [expr {[string length $b] + 1}] 0]
  foreach x [split $a ""] {
    set row [list 0]
    set j 0
    foreach y [split $b ""] {
      incr j
      if {$x eq $y} {
        lappend row [expr {[lindex $previous [expr {$j - 1}]] + 1}]
      } else {
        lappend row [expr {max([lindex $row end], [lindex $previous $j])}]
      }
    }
    set previous $row
  }
  return [lindex $previous end]
}

# How alike a line is to the drawn one: by edit distance, or, for a line
# that grew around it, by how much of the drawn text it keeps in order
proc alike {line text} {
  set longest [expr {max([string length $line], [string length $text])}]
  set score [expr {1.0 - double([distance $line $text]) / $longest}]
  set old [fault::normal $text]
  set new [fault::normal $line]
  if {[string length $old] >= 20 && [string length $new] > 0} {
    set kept [common $old $new]
    if {$kept >= 0.9 * [string length $old] && $kept >= 0.5 * [string length $new]} {
      set score [expr {max($score, double($kept) / [string length $old])}]
    }
  }
  return $score
}

proc distance {a b} {
  set previous {}
  for {set j 0} {$j <= [string length $b]} {incr j} {
    lappend previous $j
  }
  set i 0
  foreach x [split $a ""] {
    incr i
    set row [list $i]
    set j 0
    foreach y [split $b ""] {
      incr j
      set cost [expr {$x eq $y ? 0 : 1}]
      lappend row [expr {min([lindex $row end] + 1, [lindex $previous $j] + 1,
                             [lindex $previous [expr {$j - 1}]] + $cost)}]
    }
    set previous $row
  }
  return [lindex $previous end]
}

# ----------------------------------------------------------------------------
# Find the line
# ----------------------------------------------------------------------------

# The named file first. Then, for a renamed or moved line, every file of
# the same kind beside it. Then, for a rewritten line, the most similar line
# of the named file on which the same operator still has its site.
set path ""
set span ""
set how "exact"
set full [file join $copy $file]
if {[file exists $full]} {
  set found [spans [fault::read_lines $full] $text]
  if {[llength $found] > 1} {
    stop 3 "$id: the line occurs [llength $found] times in $file"
  }
  if {[llength $found] == 1} {
    set path $file
    set span [lindex $found 0]
    if {[lindex $span 0] != [lindex $span 1]} {
      set how "split over lines"
    }
  }
}
if {$path eq ""} {
  set hits {}
  foreach other [glob -nocomplain -directory [file join $copy [file dirname $file]] *[file extension $file]] {
    set relative [file join [file dirname $file] [file tail $other]]
    foreach found [spans [fault::read_lines $other] $text] {
      lappend hits [list $relative $found]
    }
  }
  if {[llength $hits] == 1} {
    lassign [lindex $hits 0] path span
    set how "moved"
  } elseif {[llength $hits] > 1} {
    stop 3 "$id: the line occurs in [llength $hits] places under [file dirname $file]"
  }
}
if {$path eq "" && [file exists $full]} {
  set lines [fault::read_lines $full]
  set best ""
  set best_score 0.0
  foreach candidate [fault::code_lines $lines $language] {
    set line [lindex $lines [expr {$candidate - 1}]]
    set previous [fault::previous_code $lines $language $candidate]
    if {[llength [fault::sites $line $language $operator $previous]] < $at} {
      continue
    }
    set score [alike [string trim $line] $text]
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best ne "" && $best_score >= 0.75} {
    set path $file
    set span [list $best $best]
    set how [format "rewritten, %.0f%% match" [expr {100 * $best_score}]]
  }
}
if {$path eq ""} {
  stop 3 "$id: no line of $file matches '$text'; the row leaves the table only if its logic was deleted"
}

# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------

set full [file join $copy $path]
set lines [fault::read_lines $full]
lassign $span first last
set before [joined $lines $first $last]
set previous [fault::previous_code $lines $language $first]
if {[catch {fault::apply $before $language $operator $at $previous} after]} {
  stop 3 "$id: $after"
}
if {$after eq "\0"} {
  set lines [lreplace $lines [expr {$first - 1}] [expr {$last - 1}]]
  set shown "(dropped)"
} else {
  if {$after eq $before} {
    stop 3 "$id: $operator leaves the line as it is"
  }
  set lines [lreplace $lines [expr {$first - 1}] [expr {$last - 1}] $after]
  set shown [string trim $after]
}
fault::write_lines $full $lines
set where [expr {$first == $last ? $first : "$first-$last"}]
puts "plant.tcl: $id $path:$where ($how) $operator at $at"
puts "  was: [string trim $before]"
puts "  now: $shown"
