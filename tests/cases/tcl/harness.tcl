# ----------------------------------------------------------------------------
# harness.tcl : checks and helpers shared by the gcd Tcl tests
# ----------------------------------------------------------------------------

# Known misses: a listed check that fails is reported and not counted, and
# one that passes fails the run, so that the list stays true.
set known [dict create]
set channel [open [file join [file dirname [info script]] .. .. known_misses.tsv] r]
foreach line [split [read $channel] "\n"] {
  if {[regexp "^tcl:${test_name}::(\[^\t\]+)\t" $line -> name]} {
    dict set known $name 1
  }
}
close $channel

set failures 0
set failed_checks {}
proc check {name ok {detail ""}} {
  global failures known failed_checks
  if {!$ok} {
    lappend failed_checks $name
  }
  if {[dict exists $known $name]} {
    if {$ok} {
      puts "FAIL  $name passes but is listed in tests/known_misses.tsv"
      incr failures
    } else {
      puts "MISS  $name $detail (listed in tests/known_misses.tsv)"
    }
  } elseif {$ok} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spit {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc report {dir} {
  set values [dict create]
  if {[file exists $dir/eco.tsv]} {
    foreach line [lrange [split [string trim [slurp $dir/eco.tsv]] "\n"] 1 end] {
      set fields [split $line "\t"]
      dict set values [lindex $fields 0] [lindex $fields 1]
    }
  }
  return $values
}

proc value {values key {default ""}} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# Runs one OpenROAD script with extra environment; returns {status output seconds}
proc run {script settings log} {
  set assignments {}
  foreach {name value} $settings {
    lappend assignments $name=$value
  }
  set begin [clock milliseconds]
  set status [catch {
    exec env {*}$assignments openroad -no_splash -exit $script >& $log
  } message options]
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
  }
  set output [slurp $log]
  return [list $code $output [expr {([clock milliseconds] - $begin) / 1000.0}]]
}
