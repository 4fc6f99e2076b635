# ----------------------------------------------------------------------------
# worker.tcl : fake timer worker for tests without OpenROAD
# ----------------------------------------------------------------------------

set cases [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(RECLAIM_FAKE_DATA)]} {
  set cases $::env(RECLAIM_FAKE_DATA)
}
set derates [file join $cases pool derates_ok.tsv]
if {[info exists ::env(RECLAIM_FAKE_DERATES)]} {
  set derates $::env(RECLAIM_FAKE_DERATES)
}
set scene "-"
if {[info exists ::env(RECLAIM_SCENE)]} {
  set scene $::env(RECLAIM_SCENE)
}

proc reply {id status text} {
  puts stdout [string trimright "@@ $id $status $text"]
  flush stdout
}

fconfigure stdout -buffering line
puts "fake worker: scene $scene loaded"
while {[gets stdin line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set id [lindex $words 0]
  set command [lindex $words 1]
  set arguments [lrange $words 2 end]
  puts "fake worker: $command $arguments"
  switch -- $command {
    ready       { reply $id ok $scene }
    echo        { reply $id ok [join $arguments " "] }
    fail        { reply $id err "asked to fail" }
    sleep       { after [expr {int([lindex $arguments 0] * 1000)}]; reply $id ok "" }
    badid       { reply 999 ok "" }
    die         { puts stderr "fake worker: about to exit"; exit 3 }
    derates     { file copy -force $derates [lindex $arguments 0]; reply $id ok 3 }
    dump_design {
      file mkdir [lindex $arguments 0]
      foreach name {header instances pins nets} {
        file copy -force [file join $cases design dump $name.tsv] [lindex $arguments 0]
      }
      reply $id ok 6
    }
    dump_timing { file copy -force [file join $cases timing timing.tsv] [lindex $arguments 0]; reply $id ok 4 }
    endpoints   { file copy -force [file join $cases timing endpoints.tsv] [lindex $arguments 0]; reply $id ok 3 }
    quit        { reply $id ok ""; exit 0 }
    default     { reply $id err "unknown command '$command'" }
  }
}
