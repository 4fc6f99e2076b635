# ----------------------------------------------------------------------------
# standin.tcl : scripted sessions with pins that lose access
# ----------------------------------------------------------------------------

# The block lives in STANDIN_DESIGN (dump/, SPEF, timing.tsv and
# endpoints_MODE_CORNER.tsv) and the scenario in STANDIN_CASE (rules.tsv,
# and timing or endpoint files that replace the block's). Every session
# appends a line to STANDIN_LOG, and every ECO session a further line with
# the access variables it was given.

set role [lindex $argv 0]
set design $::env(STANDIN_DESIGN)
set case $::env(STANDIN_CASE)

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc note {text} {
  if {[info exists ::env(STANDIN_LOG)]} {
    set channel [open $::env(STANDIN_LOG) a]
    puts $channel $text
    close $channel
  }
}

# ============================================================================
# Edit state
# ============================================================================

# state(INST) is the present master, "removed" or "inserted"; an instance
# back at its start state has no entry.
array set state {}
array set origin {}

proc edit_lines {text} {
  set lines {}
  foreach line [split $text "\n"] {
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind in {swap resize remove_buffer insert_buffer reroute}} {
      lappend lines $fields
    }
  }
  return $lines
}

proc set_master {inst old new} {
  if {![info exists ::origin($inst)]} {
    set ::origin($inst) $old
  }
  if {$new eq $::origin($inst)} {
    unset -nocomplain ::state($inst)
  } else {
    set ::state($inst) $new
  }
}

proc take_away {inst} {
  if {[info exists ::state($inst)] && $::state($inst) eq "inserted"} {
    unset ::state($inst)
  } else {
    set ::state($inst) removed
  }
}

proc put_back {inst} {
  if {[info exists ::state($inst)] && $::state($inst) eq "removed"} {
    unset ::state($inst)
  } else {
    set ::state($inst) inserted
  }
}

proc apply_lines {lines} {
  foreach fields $lines {
    lassign $fields kind group inst old new
    switch -- $kind {
      swap - resize   { set_master $inst $old $new }
      remove_buffer   { take_away $inst }
      insert_buffer   { put_back $inst }
    }
  }
}

proc revert_lines {lines} {
  foreach fields [lreverse $lines] {
    lassign $fields kind group inst old new
    switch -- $kind {
      swap - resize   { set_master $inst $new $old }
      remove_buffer   { put_back $inst }
      insert_buffer   { take_away $inst }
    }
  }
}

# WHEN is "-" or comma-separated INST=STATE globs, each negated by a "!"
proc holds {when} {
  if {$when eq "-"} {
    return 1
  }
  foreach term [split $when ","] {
    set negate [string match "!*" $term]
    set term [string trimleft $term "!"]
    lassign [split $term "="] inst want
    set found 0
    foreach name [array names ::state] {
      if {[string match $inst $name] && [string match $want $::state($name)]} {
        set found 1
      }
    }
    if {$want eq "start" && [llength [array names ::state $inst]] == 0} {
      set found 1
    }
    if {$found == $negate} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Rules
# ============================================================================

# effect  SESSION WHEN SCENE PIN FIELD DELTA
# drc     SESSION WHEN X Y            (marker centre in um)
# access  SESSION RETRY PIN ...       (DRT-1231 on each PIN, then exit 3)
# SESSION is a glob on start, round_N, final, noise, repair, fallback, and
# RETRY a glob on RECLAIM_ACCESS_RETRY, 0 where it is not set
proc rules {} {
  set rows {}
  set path [file join $::case rules.tsv]
  if {[file exists $path]} {
    foreach line [split [read_file $path] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      lappend rows [regexp -all -inline {\S+} $line]
    }
  }
  return $rows
}

proc session_of {out} {
  foreach {pattern name} {*/rounds/round_* round *final/* final *noise/* noise
                          *repair/* repair *fallback/* fallback} {
    if {[string match $pattern $out]} {
      if {$name eq "round"} {
        regexp {round_[0-9]+} $out name
      }
      return $name
    }
  }
  return replay
}

# ============================================================================
# Timing
# ============================================================================

proc deltas {session scene} {
  set found [dict create]
  foreach rule [rules] {
    lassign $rule kind rule_session when rule_scene pin field delta
    if {$kind ne "effect" || ![string match $rule_session $session]} {
      continue
    }
    if {![string match $rule_scene $scene] || ![holds $when]} {
      continue
    }
    dict set found $pin $field [expr {[dict_get $found $pin $field] + $delta}]
  }
  return $found
}

proc dict_get {table pin field} {
  if {[dict exists $table $pin $field]} {
    return [dict get $table $pin $field]
  }
  return 0
}

proc shifted {value delta} {
  if {$value eq "-" || $delta == 0} {
    return $value
  }
  return [format %.3f [expr {$value + $delta}]]
}

proc write_timing {target session scene} {
  set change [deltas $session $scene]
  set out {}
  set first 1
  set file [file join $::design timing.tsv]
  foreach candidate [list [file join $::case "timing_[string map {/ _} $scene].tsv"] [file join $::case timing.tsv]] {
    if {[file exists $candidate]} {
      set file $candidate
      break
    }
  }
  foreach line [split [string trimright [read_file $file] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {$first} {
      set first 0
      lappend out $line
      continue
    }
    set pin [lindex $fields 0]
    lset fields 1 [shifted [lindex $fields 1] [dict_get $change $pin setup]]
    lset fields 2 [shifted [lindex $fields 2] [dict_get $change $pin hold]]
    lset fields 5 [shifted [lindex $fields 5] [dict_get $change $pin slew]]
    lappend out [join $fields "\t"]
  }
  write_file $target "[join $out \n]\n"
  return [expr {[llength $out] - 1}]
}

proc write_endpoints {target session scene} {
  set change [deltas $session $scene]
  set name "endpoints_[string map {/ _} $scene].tsv"
  set file [file join $::design $name]
  if {[file exists [file join $::case $name]]} {
    set file [file join $::case $name]
  }
  set out {}
  set first 1
  foreach line [split [string trimright [read_file $file] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {$first} {
      set first 0
      lappend out $line
      continue
    }
    set pin [lindex $fields 0]
    lset fields 1 [shifted [lindex $fields 1] [dict_get $change $pin setup]]
    lset fields 2 [shifted [lindex $fields 2] [dict_get $change $pin hold]]
    lappend out [join $fields "\t"]
  }
  write_file $target "[join $out \n]\n"
  return [expr {[llength $out] - 1}]
}

# ============================================================================
# Worker
# ============================================================================

proc reply {id status text} {
  puts stdout [string trimright "@@ $id $status $text"]
  flush stdout
}

proc serve {} {
  set scene $::env(RECLAIM_SCENE)

  # The start database is empty; an ECO database names its session and
  # holds the edit lines that made it.
  set session start
  set odb [read_file $::env(RECLAIM_ODB)]
  if {[regexp {^session (\S+)} $odb -> name]} {
    set session $name
    apply_lines [edit_lines $odb]
  }
  note "worker $scene $session"

  fconfigure stdout -buffering line
  while {[gets stdin line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    lassign $words id command target
    switch -- $command {
      ready {
        reply $id ok $scene
      }
      derates {
        set rows "object\tkind\tearly\tlate\n*\tcell\t0.05\t0.05\n*\tnet\t0.05\t0.05\n"
        foreach macro [split [string trim [read_file [file join $::design macros.txt]]] "\n"] {
          append rows "$macro\tcell\t0.10\t0.10\n"
        }
        write_file $target $rows
        reply $id ok 3
      }
      dump_design {
        file mkdir $target
        foreach name {header instances pins nets} {
          file copy -force [file join $::design dump $name.tsv] $target
        }
        reply $id ok 4
      }
      dump_timing - dump_pins {
        reply $id ok [write_timing $target $session $scene]
      }
      endpoints {
        reply $id ok [write_endpoints $target $session $scene]
      }
      apply {
        set lines [edit_lines [read_file $target]]
        apply_lines $lines
        note "apply $scene [llength $lines]"
        reply $id ok [llength $lines]
      }
      revert {
        set lines [edit_lines [read_file $target]]
        revert_lines $lines
        note "revert $scene [llength $lines]"
        reply $id ok [llength $lines]
      }
      annotate {
        reply $id ok [file size $target]
      }
      restore {
        reply $id ok [llength [split [string trim [read_file $target]] "\n"]]
      }
      unannotated {
        write_file $target ""
        reply $id ok 0
      }
      quit {
        reply $id ok ""
        exit 0
      }
      default {
        reply $id err "stand-in worker has no command '$command'"
      }
    }
  }
}

# ============================================================================
# ECO session
# ============================================================================

# Net of each INST/PIN of the access file, from the block's pins.tsv
proc access_nets {pins} {
  set nets {}
  foreach line [split [read_file [file join $::design dump pins.tsv]] "\n"] {
    lassign [split $line "\t"] inst pin net
    if {"$inst/$pin" in $pins && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco {} {
  set out $::env(RECLAIM_OUT)
  file mkdir $out
  set session [session_of $out]
  set no_edits [expr {[info exists ::env(RECLAIM_NO_EDITS)] && $::env(RECLAIM_NO_EDITS) eq "1"}]
  set mode [expr {$no_edits ? "no_edits" : "edits"}]

  # access variables as given, file lines verbatim
  set retry -
  if {[info exists ::env(RECLAIM_ACCESS_RETRY)]} {
    set retry $::env(RECLAIM_ACCESS_RETRY)
  }
  set terms -
  set access_pins {}
  if {[info exists ::env(RECLAIM_ACCESS_TERMS)]} {
    set text [read_file $::env(RECLAIM_ACCESS_TERMS)]
    set terms [join [split [string trimright $text "\n"] "\n"] "|"]
    foreach line [split $text "\n"] {
      if {[string trim $line] ne ""} {
        lappend access_pins [string trim $line]
      }
    }
  }
  note "access $session $mode retry $retry terms $terms pid [pid]"

  # a matching access rule stops the route as the router does
  set attempt [expr {$retry eq "-" ? 0 : $retry}]
  foreach rule [rules] {
    set pins [lassign $rule kind rule_session rule_retry]
    if {$kind ne "access" || ![string match $rule_session $session] || ![string match $rule_retry $attempt]} {
      continue
    }
    puts "\[INFO DRT-0194\] Start detail routing."
    foreach pin $pins {
      puts "\[ERROR DRT-1231\] Pin $pin does not have access point"
    }
    puts "reclaim-eco: detailed route stopped on a pin without access point (DRT-1231)"
    note "eco $session $mode stopped DRT-1231 [llength $pins]"
    exit 3
  }
  set lines [edit_lines [read_file $::env(RECLAIM_CHANGES)]]
  if {!$no_edits} {
    apply_lines $lines
  }

  # rerouted nets: every net that a line names
  set nets {}
  foreach fields $lines {
    switch -- [lindex $fields 0] {
      remove_buffer { lappend nets [lindex $fields 4] }
      insert_buffer { lappend nets [lindex $fields 7] [lindex $fields 8] }
      reroute       { lappend nets [lindex $fields 2] }
    }
  }

  set markers {}
  foreach rule [rules] {
    lassign $rule kind rule_session when x y
    if {$kind eq "drc" && [string match $rule_session $session] && [holds $when]} {
      lappend markers [list $x $y]
    }
  }
  set report ""
  set listed {}
  set dbu 1000
  foreach line [split [read_file [file join $::design dump header.tsv]] "\n"] {
    lassign [split $line "\t"] key value
    if {$key eq "dbu"} {
      set dbu $value
    }
  }
  foreach marker $markers {
    lassign $marker x y
    set box [list [expr {$x - 0.05}] [expr {$y - 0.05}] [expr {$x + 0.05}] [expr {$y + 0.05}]]
    append report "violation type: Short\n"
    append report "    srcs: net:stand_in\n"
    append report [format "    bbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer M2\n" {*}$box]
    lappend listed [list Short M2 {*}[lmap value $box {expr {round($value * $dbu)}}] {net:stand_in}]
  }
  write_file [file join $out drc.rpt] $report

  set body "session $session\n"
  if {!$no_edits} {
    foreach fields $lines {
      append body "[join $fields \t]\n"
    }
  }
  write_file [file join $out design.odb] $body
  foreach corner {slow fast} {
    file copy -force [file join $::design $corner.spef] [file join $out $corner.spef]
  }
  write_file [file join $out design.def] ""
  write_file [file join $out design.v] ""
  # the rows that eco.tcl writes in every session
  set before [expr {[llength [split [string trim [read_file [file join $::design dump instances.tsv]]] "\n"]] - 1}]
  set after $before
  if {!$no_edits} {
    foreach fields $lines {
      switch -- [lindex $fields 0] {
        remove_buffer { incr after -1 }
        insert_buffer { incr after }
      }
    }
  }
  set pass_limit 2
  if {[info exists ::env(RECLAIM_REPAIR_PASSES)]} {
    set pass_limit $::env(RECLAIM_REPAIR_PASSES)
  }
  set rows [list \
    [list mode $mode] [list instances_before $before] [list cells_before $before] \
    [list lines [llength $lines]] [list protected_nets 0] [list check_placement ok] \
    [list instances_after $after] [list cells_after $after] \
    [list access_retries $attempt] [list nets_rerouted_extra [access_nets $access_pins]] \
    [list nets_rerouted [llength $nets]] [list rerouted_nets $nets] [list nets_ripped {}] \
    [list nets_held 0] [list blocked_pins {}] [list pin_access_copied 0] [list pin_access_cleared 0] \
    [list router_violations [llength $markers]] [list nets_unrouted {}] \
    [list protected_changed 0] [list protected_changed_nets {}] \
    [list markers_before_repair [llength $markers]] [list repair_markers 0] [list repair_nets {}] \
    [list repair_failed 0] [list repair_taken 0] [list repair_pass_limit $pass_limit] \
    [list repair_passes 0] [list repair_access_retries 0] \
    [list route_violations [llength $markers]] [list drc_markers $listed]]
  foreach phase {read edit route write check extract} {
    lappend rows [list seconds_$phase 0.1]
  }
  set text "key\tvalue\n"
  foreach row $rows {
    append text "[lindex $row 0]\t[lindex $row 1]\n"
  }
  write_file [file join $out eco.tsv] $text
  note "eco $session $mode [llength $lines] markers [llength $markers]"
  puts "reclaim-eco: stand-in session $session done"
  exit 0
}

# ============================================================================
# Canonical dump
# ============================================================================

proc canonical {} {
  set text ""
  foreach name {instances pins nets} {
    append text [read_file [file join $::design dump $name.tsv]]
  }
  write_file $::env(RECLAIM_OUT) $text
  exit 0
}

switch -- $role {
  worker    { serve }
  eco       { eco }
  canonical { canonical }
}
