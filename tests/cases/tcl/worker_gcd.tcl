#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# worker_gcd.tcl : worker protocol check on the gcd fixture
# ----------------------------------------------------------------------------

# Fixture and output folders
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
set fixture [file join $root build tcl dev]
if {[info exists env(RECLAIM_FIXTURE)]} {
  set fixture $env(RECLAIM_FIXTURE)
}
set out [file join $root build tcl tests worker]
if {[info exists env(RECLAIM_TEST_OUT)]} {
  set out $env(RECLAIM_TEST_OUT)
}

# "--plant wrong-master" gives the swap line a wrong expected master, which
# the checks below must catch
set plant [expr {[lindex $argv 0] eq "--plant" ? [lindex $argv 1] : ""}]

set test_name worker_gcd
source [file join $here harness.tcl]

# Rows of a dump, keyed by their first column
proc rows {path} {
  set table [dict create]
  foreach line [lrange [split [string trim [slurp $path]] "\n"] 1 end] {
    set fields [split $line "\t"]
    dict set table [lindex $fields 0] $fields
  }
  return $table
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set odb [file join $fixture results asap7 gcd base 6_final.odb]
foreach path [list $odb $fixture/slow.spef $fixture/func.sdc $fixture/slow.libs] {
  if {![file readable $path]} {
    puts "FAIL  fixture: cannot read $path (run make -C tests/cases/tcl/gcd)"
    exit 1
  }
}
file delete -force $out
file mkdir $out

set swap_from INVx1_ASAP7_75t_SL
if {$plant eq "wrong-master"} {
  set swap_from INVx1_ASAP7_75t_L
}
spit $out/swap.tsv "reclaim-changes\t1\ndbu\t1000\nswap\t0\t_279_\t$swap_from\tINVx1_ASAP7_75t_R\n"
spit $out/bad.tsv "swap\t0\t_279_\tINVx1_ASAP7_75t_L\tINVx1_ASAP7_75t_R\n"
# An instance derate, part of it on clock paths only, beside the global ones
set register {ctrl.state.out\[1\]$_DFF_P_}
spit $out/func.sdc "[slurp $fixture/func.sdc]
set_timing_derate -cell_delay -early 0.90 \[get_cells {$register}\]
set_timing_derate -cell_delay -late 1.08 -clock \[get_cells {$register}\]
"
spit $out/remove.tsv "remove_buffer\t0\tplace133\tBUFx2_ASAP7_75t_L\t_164_\tnet133\n"

# ----------------------------------------------------------------------------
# Worker session
# ----------------------------------------------------------------------------

set env(RECLAIM_SCENE) func/slow
set env(RECLAIM_ODB) $odb
set env(RECLAIM_LIBS) [string map {"\n" " "} [string trim [slurp $fixture/slow.libs]]]
set env(RECLAIM_SPEF) $fixture/slow.spef
set env(RECLAIM_SDC) $out/func.sdc
set env(RECLAIM_DIR) $out
set env(RECLAIM_SCRIPTS) [file join $root tcl]

set log [open $out/worker.log w]
set start [clock milliseconds]
set worker [open "|openroad -no_splash -exit [file join $root tcl worker.tcl] 2>@1" r+]
fconfigure $worker -buffering line
set request 0
set timings {}

# Sends one request and returns {status text}
proc ask {command args} {
  global worker log request timings
  incr request
  set begin [clock milliseconds]
  puts $worker [join [concat $request $command $args] " "]
  while {[gets $worker line] >= 0} {
    if {[string match "@@ $request *" $line]} {
      set words [split $line " "]
      lappend timings [list $command [expr {[clock milliseconds] - $begin}]]
      return [list [lindex $words 2] [join [lrange $words 3 end] " "]]
    }
    puts $log $line
  }
  return [list eof "worker exited"]
}

lassign [ask ready] status text
check "ready" [expr {$status eq "ok" && $text eq "func/slow"}] "$status $text"
set load_ms [expr {[clock milliseconds] - $start}]

lassign [ask derates $out/derates.tsv] status text
set derates [rows $out/derates.tsv]
check "derates" [expr {$status eq "ok"
                       && [lrange [dict get $derates *] 2 3] eq {0.0500 0.0500}}] \
  "$status $text"
check "instance derate" [expr {[dict exists $derates $register]
                               && [lrange [dict get $derates $register] 1 3] eq {cell 0.1000 0.0500}}] \
  [slurp $out/derates.tsv]

lassign [ask dump_design $out/design] status text
set instances [rows $out/design/instances.tsv]
check "dump_design" [expr {$status eq "ok" && [dict size $instances] == $text
                           && [file size $out/design/pins.tsv] > 0}] "$status $text"
set clock_pins [regexp -all -line {\t1$} [slurp $out/design/pins.tsv]]
check "clock flags" [expr {$clock_pins >= 35}] "$clock_pins clock pins"

lassign [ask dump_timing $out/timing0.tsv] status text
set timing0 [rows $out/timing0.tsv]
check "dump_timing" [expr {$status eq "ok" && [dict exists $timing0 _279_/Y]}] "$status $text"

lassign [ask endpoints $out/endpoints.tsv] status text
check "endpoints" [expr {$status eq "ok" && $text > 0}] "$status $text"

# Vt swap SL to R, retimed in place, then undone
lassign [ask apply $out/swap.tsv] status text
check "apply swap" [expr {$status eq "ok"}] "$status $text"
lassign [ask dump_timing $out/timing1.tsv] status text
set timing1 [rows $out/timing1.tsv]
set before [lindex [dict get $timing0 _279_/Y] 3]
set after [lindex [dict get $timing1 _279_/Y] 3]
check "swap retimes _279_/Y" [expr {$after > $before}] "arrival $before -> $after"

lassign [ask apply $out/bad.tsv] status text
check "wrong master refused" [expr {$status eq "err" && [string match "line 1:*" $text]}] \
  "$status $text"

lassign [ask revert $out/swap.tsv] status text
check "revert swap" [expr {$status eq "ok"}] "$status $text"
lassign [ask dump_timing $out/timing2.tsv] status text
check "timing restored" [expr {[slurp $out/timing2.tsv] eq [slurp $out/timing0.tsv]}]

# Buffer removal, annotation of the merged net, and undo
lassign [ask apply $out/remove.tsv] status text
check "apply remove_buffer" [expr {$status eq "ok"}] "$status $text"
lassign [ask dump_design $out/removed] status text
check "buffer gone" [expr {![dict exists [rows $out/removed/instances.tsv] place133]}]
lassign [ask unannotated $out/unannotated1.txt] status text
check "merged net unannotated" [expr {[string trim [slurp $out/unannotated1.txt]] eq "_164_"}] \
  [slurp $out/unannotated1.txt]

# A star model of _164_ in SPEF, as the tool's route model would write it
set header [lindex [regexp -inline {^.*?\*L_UNIT[^\n]*\n} [slurp $fixture/slow.spef]] 0]
set conn {}
set caps {}
set resistors {}
set node 1
foreach line [split [slurp $out/removed/pins.tsv] "\n"] {
  lassign [split $line "\t"] inst pin net dir
  if {$net ne "_164_"} {
    continue
  }
  if {$dir eq "out"} {
    lappend conn "*I $inst:$pin O"
    lappend resistors "$node $inst:$pin _164_:1 40"
  } else {
    lappend conn "*I $inst:$pin I"
    lappend caps "[incr node] $inst:$pin 0.0002"
    lappend resistors "$node _164_:1 $inst:$pin 80"
  }
}
spit $out/annotate.spef "$header\n*D_NET _164_ 0.006\n*CONN\n[join $conn \n]\n*CAP\n1 _164_:1 0.002\n[join $caps \n]\n*RES\n[join $resistors \n]\n*END\n"
lassign [ask annotate $out/annotate.spef] status text
check "annotate" [expr {$status eq "ok"}] "$status $text"
lassign [ask unannotated $out/unannotated2.txt] status text
check "no net unannotated" [expr {$status eq "ok" && $text == 0}] "$status $text"

lassign [ask revert $out/remove.tsv] status text
check "revert remove_buffer" [expr {$status eq "ok"}] "$status $text"
lassign [ask dump_design $out/restored] status text
check "netlist restored" [expr {[slurp $out/restored/pins.tsv] eq [slurp $out/design/pins.tsv]
                                && [slurp $out/restored/instances.tsv] eq [slurp $out/design/instances.tsv]}]

lassign [ask unannotated $out/unannotated3.txt] status text
set unannotated [lsort [split [string trim [slurp $out/unannotated3.txt]] "\n"]]
check "reverted nets unannotated" [expr {$unannotated eq {_164_ net133}}] $unannotated
lassign [ask restore $out/unannotated3.txt] status text
check "restore from the scene's SPEF" [expr {$status eq "ok" && $text == 2}] "$status $text"
lassign [ask unannotated $out/unannotated4.txt] status text
check "all annotated again" [expr {$status eq "ok" && $text == 0}] "$status $text"
lassign [ask dump_timing $out/timing3.tsv] status text
check "start timing restored" [expr {[slurp $out/timing3.tsv] eq [slurp $out/timing0.tsv]}]

lassign [ask bogus] status text
check "unknown command" [expr {$status eq "err"}] "$status $text"
lassign [ask quit] status text
check "quit" [expr {$status eq "ok"}] "$status $text"
catch {close $worker}
close $log

# ----------------------------------------------------------------------------
# Timings
# ----------------------------------------------------------------------------

puts [format "%-14s %8s" load+ready ${load_ms}ms]
foreach item $timings {
  puts [format "%-14s %8s" [lindex $item 0] [lindex $item 1]ms]
}
if {$failures} {
  puts "worker_gcd: $failures check(s) failed"
  exit 1
}
puts "worker_gcd: all checks passed"
