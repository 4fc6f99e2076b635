#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# eco_gcd.tcl : ECO session check on the gcd fixture
# ----------------------------------------------------------------------------

# Fixture and output folders
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
set fixture [file join $root build tcl dev]
if {[info exists env(RECLAIM_FIXTURE)]} {
  set fixture $env(RECLAIM_FIXTURE)
}
set out [file join $root build tcl tests eco]
if {[info exists env(RECLAIM_TEST_OUT)]} {
  set out $env(RECLAIM_TEST_OUT)
}

# "--plant wrong-master" gives the swap line a wrong expected master, and
# "--plant case-master" the first swap of eco/mixed.changes, which the checks
# below must catch
set plant [expr {[lindex $argv 0] eq "--plant" ? [lindex $argv 1] : ""}]

set test_name eco_gcd
source [file join $here harness.tcl]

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

lassign [run $canonical [list RECLAIM_ODB $odb RECLAIM_OUT $out/start.txt] $out/canonical.log] \
  code output seconds
set fingerprint [lindex [exec sha256sum $out/start.txt] 0]
check "canonical dump" [expr {$code == 0 && [string length $fingerprint] == 64}] $output
puts [format "%-22s %6.1fs" "canonical dump" $seconds]
lassign [run $canonical [list RECLAIM_ODB $odb RECLAIM_OUT $out/again.txt] $out/canonical.log] \
  code output seconds
check "canonical dump is repeatable" [expr {[slurp $out/again.txt] eq [slurp $out/start.txt]}]

set swap_from INVx1_ASAP7_75t_SL
if {$plant eq "wrong-master"} {
  set swap_from INVx1_ASAP7_75t_L
}
set body "swap\t0\t_279_\t$swap_from\tINVx1_ASAP7_75t_R\nremove_buffer\t0\tplace133\tBUFx2_ASAP7_75t_L\t_164_\tnet133\n"
spit $out/good.tsv "reclaim-changes\t1\nstart\t$fingerprint\ndbu\t1000\n$body"
spit $out/stale.tsv "reclaim-changes\t1\n# stale start\n\nstart\t[string repeat 0 64]\ndbu\t1000\n$body"
spit $out/bad.tsv "reclaim-changes\t1\nstart\t-\ndbu\t1000\n[string map {place133\tBUFx2_ASAP7_75t_L place133\tBUFx4_ASAP7_75t_L} $body]"

set common [list \
  RECLAIM_ODB              $odb \
  RECLAIM_RULES            $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  RECLAIM_SPEF_CORNERS     "slow 0 fast 0" \
  RECLAIM_FILL             [string trim [slurp $fixture/fill.cells]] \
  RECLAIM_MIN_LAYER        M2 \
  RECLAIM_MAX_LAYER        M7 \
  RECLAIM_CLOCK_MIN_LAYER  M4 \
  RECLAIM_LAYER_ADJUST     0.25 \
  RECLAIM_THREADS          3 \
  RECLAIM_SCRIPTS          [file join $root tcl]]

# ----------------------------------------------------------------------------
# Two-line list, protected wires held
# ----------------------------------------------------------------------------

lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/good.tsv RECLAIM_OUT $out/edits]] \
           $out/edits.log] code output seconds
set values [report $out/edits]
puts [format "%-22s %6.1fs" "eco, two edits" $seconds]
check "eco exits 0" [expr {$code == 0}] "exit $code: [lindex [split [string trim $output] \n] end]"
foreach name {design.odb design.def design.v slow.spef fast.spef eco.tsv drc.rpt route.rpt} {
  check "writes $name" [file exists $out/edits/$name]
}
check "no temporary files" [expr {[glob -nocomplain $out/edits/*.tmp] eq {}}]
check "no route violation" [expr {[value $values route_violations x] eq "0"}] \
  [value $values drc_markers ""]
check "router and check both counted" [expr {[value $values router_violations x] eq "0"
                                             && [dict exists $values drc_markers]}]
check "no pin on held metal" [expr {[dict exists $values blocked_pins]
                                    && [value $values blocked_pins] eq ""}]
check "no net left open" [expr {[dict exists $values nets_unrouted]
                                && [value $values nets_unrouted] eq ""}]
check "placement legal" [expr {[value $values check_placement x] eq "ok"}]
check "one cell fewer" [expr {[value $values cells_after 0] == [value $values cells_before 0] - 1}]
check "protected wires kept" [expr {[value $values protected_changed x] eq "0"}] \
  [value $values protected_changed_nets ""]

if {[file exists $out/edits/design.odb]} {
  run $canonical [list RECLAIM_ODB $out/edits/design.odb RECLAIM_OUT $out/edits.txt] $out/canonical.log
  set dump [slurp $out/edits.txt]
  check "swap in result" [regexp {\ninstance\t_279_\tINVx1_ASAP7_75t_R\t} $dump]
  check "buffer removed" [expr {![regexp {\ninstance\tplace133\t} $dump] && ![regexp {\nnet\tnet133\t} $dump]}]
  check "loads moved" [regexp {\npin\t_407_\tA1\t_164_\n} $dump]
}
foreach item {read edit route write extract} {
  puts [format "  %-20s %6ss" $item [value $values seconds_$item -]]
}

# ----------------------------------------------------------------------------
# Inserted and resized cells, legalized among locked ones
# ----------------------------------------------------------------------------

spit $out/grow.tsv "reclaim-changes\t1\nstart\t-\ndbu\t1000
insert_buffer\t1\trc_buf1\tBUFx2_ASAP7_75t_R\t3186\t3780\tR0\t_164_\trc_net1\t_387_/B,_388_/B,_414_/A,_425_/A1
resize\t0\t_280_\tINVx1_ASAP7_75t_SL\tINVx2_ASAP7_75t_SL\t5130\t6210\tMX
reroute\t0\t_049_
"
lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/grow.tsv RECLAIM_OUT $out/grow]] \
           $out/grow.log] code output seconds
set values [report $out/grow]
puts [format "%-22s %6.1fs" "eco, insert and resize" $seconds]
check "grow exits 0" [expr {$code == 0}] "exit $code: [lindex [split [string trim $output] \n] end]"
check "grow placement legal" [expr {[value $values check_placement x] eq "ok"}] \
  [value $values check_placement]
check "grow no route violation" [expr {[value $values route_violations x] eq "0"}]
check "one cell more" [expr {[value $values cells_after 0] == [value $values cells_before 0] + 1}]
check "grow protected wires kept" [expr {[value $values protected_changed x] eq "0"}]
if {[file exists $out/grow/design.odb]} {
  run $canonical [list RECLAIM_ODB $out/grow/design.odb RECLAIM_OUT $out/grow.txt] $out/canonical.log
  set dump [slurp $out/grow.txt]
  check "buffer inserted" [regexp {\ninstance\trc_buf1\tBUFx2_ASAP7_75t_R\t} $dump]
  check "loads on new net" [regexp {\npin\t_414_\tA\trc_net1\n} $dump]
  check "cell resized" [regexp {\ninstance\t_280_\tINVx2_ASAP7_75t_SL\t} $dump]
}

# ----------------------------------------------------------------------------
# Lists that must not replay
# ----------------------------------------------------------------------------

lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/bad.tsv RECLAIM_OUT $out/bad]] \
           $out/bad.log] code output seconds
check "wrong master stops" [expr {$code == 5 && [regexp {reclaim-eco: line 5: } $output]}] \
  "exit $code"
check "nothing written" [expr {[glob -nocomplain $out/bad/*] eq {}}]

lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/stale.tsv RECLAIM_OUT $out/stale]] \
           $out/stale.log] code output seconds
check "stale fingerprint stops" [expr {$code == 5 && [regexp {fingerprint} $output]}] "exit $code"
check "fingerprint names its line" [regexp {reclaim-eco: line 4: start database fingerprint} $output] \
  [lindex [split [string trim $output] \n] end]

# a reroute of a dont_touch net, on a copy of the start with _049_ marked
spit $out/mark.tcl {
  read_db $::env(RECLAIM_ODB)
  [[ord::get_db_block] findNet _049_] setDoNotTouch 1
  write_db $::env(RECLAIM_OUT)
}
run $out/mark.tcl [list RECLAIM_ODB $odb RECLAIM_OUT $out/dont_touch.odb] $out/mark.log
spit $out/dont_touch.tsv "reclaim-changes\t1\nstart\t-\ndbu\t1000\nreroute\t0\t_049_\n"
lassign [run $eco [concat $common [list RECLAIM_ODB $out/dont_touch.odb \
                                      RECLAIM_CHANGES $out/dont_touch.tsv RECLAIM_OUT $out/dont_touch]] \
           $out/dont_touch.log] code output seconds
check "dont_touch reroute stops" \
  [expr {$code == 5 && [regexp {reclaim-eco: line 4: net _049_ is dont_touch} $output]}] \
  "exit $code: [lindex [split [string trim $output] \n] end]"
check "dont_touch nothing written" [expr {[glob -nocomplain $out/dont_touch/*] eq {}}]

# ----------------------------------------------------------------------------
# Same nets rerouted with no edit
# ----------------------------------------------------------------------------

lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/good.tsv RECLAIM_OUT $out/noedit \
                                      RECLAIM_NO_EDITS 1]] $out/noedit.log] code output seconds
set values [report $out/noedit]
puts [format "%-22s %6.1fs" "eco, no edits" $seconds]
check "no-edit run exits 0" [expr {$code == 0}] "exit $code"
check "no-edit keeps cells" [expr {[value $values cells_after 0] == [value $values cells_before 1]}]
check "no-edit reroutes both nets" [expr {[value $values nets_rerouted 0] == 2}]
check "no-edit no route violation" [expr {[value $values route_violations x] eq "0"}]
check "no-edit leaves no net open" [expr {[dict exists $values nets_unrouted]
                                          && [value $values nets_unrouted] eq ""}]

# ----------------------------------------------------------------------------
# Hand-written lists
# ----------------------------------------------------------------------------

set cases [lsort [glob -nocomplain $here/eco/*.changes]]
check "hand-written lists found" [expr {[llength $cases] > 0}] "none in $here/eco"
foreach path $cases {
  set name [file rootname [file tail $path]]
  set text [slurp $path]
  if {$plant eq "case-master" && $name eq "mixed"} {
    set text [string map [list "input12\tBUFx2_ASAP7_75t_L\tBUFx2_ASAP7_75t_R" \
                                "input12\tBUFx2_ASAP7_75t_SL\tBUFx2_ASAP7_75t_R"] $text]
  }
  spit $out/$name.tsv $text
  lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/$name.tsv RECLAIM_OUT $out/$name]] \
             $out/$name.log] code output seconds
  set values [report $out/$name]
  puts [format "%-22s %6.1fs" "eco, $name" $seconds]
  check "$name exits 0" [expr {$code == 0}] "exit $code: [lindex [split [string trim $output] \n] end]"
  check "$name protected wires kept" [expr {[value $values protected_changed x] eq "0"}] \
    [value $values protected_changed_nets ""]
  check "$name lists its rerouted nets" [expr {[dict exists $values rerouted_nets]
      && [llength [value $values rerouted_nets]] == [value $values nets_rerouted -1]}] \
    [value $values rerouted_nets ""]
}
set values [report $out/mixed]
check "escaped names in rerouted_nets" \
  [expr {"req_msg\[1\]" in [value $values rerouted_nets]}] [value $values rerouted_nets]

# ----------------------------------------------------------------------------
# Every untouched wire held
# ----------------------------------------------------------------------------

lassign [run $eco [concat $common [list RECLAIM_CHANGES $out/good.tsv RECLAIM_OUT $out/hold \
                                      RECLAIM_HOLD all]] $out/hold.log] code output seconds
set values [report $out/hold]
puts [format "%-22s %6.1fs" "eco, all wires held" $seconds]
check "hold-all run exits 0" [expr {$code == 0}] "exit $code"
check "hold-all no route violation" [expr {[value $values route_violations x] eq "0"}] \
  [value $values drc_markers ""]
if {[file exists $out/hold/design.odb]} {
  run $canonical [list RECLAIM_ODB $out/hold/design.odb RECLAIM_OUT $out/hold.txt] $out/canonical.log
  set before [lsearch -all -inline -regexp [split [slurp $out/start.txt] "\n"] {^net\t}]
  set after [lsearch -all -inline -regexp [split [slurp $out/hold.txt] "\n"] {^net\t}]
  set moved {}
  foreach line $before {
    if {$line ni $after} {
      lappend moved [lindex [split $line "\t"] 1]
    }
  }
  check "only edited nets change" [expr {[lsort $moved] eq {_164_ net133}}] $moved
}

# ----------------------------------------------------------------------------
# Pins without access point, read from a log
# ----------------------------------------------------------------------------

set router_log {[INFO DRT-0195] Start 2nd optimization iteration.
[ERROR DRT-1231] Pin _279_/Y does not have access point
    Completing 90% with 12 violations.
[ERROR DRT-1231] Pin ctrl.state.out\[0\]$_DFF_P_/CLK does not have access point
[ERROR DRT-0073] No access point for _280_/A.
[ERROR DRT-1231] Pin _279_/Y does not have access point
}
set escaped_pin {ctrl.state.out\[0\]$_DFF_P_/CLK}

# eco.tcl loads in its own interpreter, to keep its globals out of this file
set library [interp create]
set loaded [expr {![catch {
  $library eval {set ::reclaim_eco_library 1}
  $library eval [list source $eco]
  $library eval [list eco::access_terms $router_log]
} terms]}]
interp delete $library
if {!$loaded} {
  set terms "cannot run eco::access_terms: $terms"
}
check "access pins read once each" \
  [expr {$loaded && [llength [lsearch -all -exact $terms _279_/Y]] == 1}] $terms
check "access pins keep escaped names" [expr {$loaded && $escaped_pin in $terms}] $terms
check "access pins from DRT-1231 only" \
  [expr {$loaded && [lsort $terms] eq [lsort [list _279_/Y $escaped_pin]]}] $terms

# ----------------------------------------------------------------------------
# Repair after DRT-1231
# ----------------------------------------------------------------------------

set repair [file join $root tcl repair.tcl]
set protected_nets {clk clknet_0_clk clknet_2_0__leaf_clk clknet_2_1__leaf_clk
                    clknet_2_2__leaf_clk clknet_2_3__leaf_clk}

# One M2 marker in the gap between a clock leaf and the signal wire beside
# it, in DBU, with the protected net first
set marker [list M2 1000 738 1018 756 clknet_2_0__leaf_clk net393]

proc pin_net {dump inst pin} {
  foreach line [split $dump "\n"] {
    set fields [split $line "\t"]
    if {[lrange $fields 0 2] eq [list pin $inst $pin]} {
      return [lindex $fields 3]
    }
  }
  return ""
}

# The repair writes result.tsv as one Tcl dict, the form in which the
# round's session reads it back
proc repair_result {dir} {
  set text [expr {[file exists $dir/result.tsv] ? [slurp $dir/result.tsv] : ""}]
  if {[catch {dict create {*}$text} values]} {
    return [dict create]
  }
  return $values
}

# Runs repair.tcl on a copy of the hold-all result with the given access
# pins; returns {status output result}
proc repair_case {name pins} {
  global out repair common marker protected_nets
  set dir $out/repair_$name
  file mkdir $dir
  file copy -force $out/hold/design.odb $dir/input.odb
  spit $dir/plan.txt "$marker\n"
  spit $dir/protected.txt "[join $protected_nets \n]\n"
  spit $dir/access_terms.txt "[join $pins \n]\n"
  lassign [run $repair [concat $common [list RECLAIM_REPAIR_IN $dir/input.odb \
                                            RECLAIM_REPAIR_DIR $dir \
                                            RECLAIM_REPAIR_BLOAT 0.04 \
                                            RECLAIM_REPAIR_ACCESS $dir/access_terms.txt]] \
             $dir/repair.log] code output seconds
  puts [format "%-22s %6.1fs" "repair, $name" $seconds]
  return [list $code $output [repair_result $dir]]
}

check "repair input from the hold-all run" \
  [expr {[file exists $out/hold/design.odb] && [file exists $out/hold.txt]}]
if {[file exists $out/hold/design.odb] && [file exists $out/hold.txt]} {
  set dump [slurp $out/hold.txt]
  set signal_net [pin_net $dump _279_ Y]
  set clock_net [pin_net $dump {ctrl.state.out\[0\]$_DFF_P_} CLK]

  lassign [repair_case signal [list _279_/Y]] code output result
  check "repair with an access pin exits 0" [expr {$code == 0}] \
    "exit $code: [lindex [split [string trim $output] \n] end]"
  check "access net in access_nets" \
    [expr {$signal_net ne "" && $signal_net in [value $result access_nets]}] \
    "$signal_net not in {[value $result access_nets]}"
  check "access net routed again" \
    [expr {$signal_net ne "" && $signal_net in [value $result nets]}] \
    "$signal_net not in {[value $result nets]}"

  lassign [repair_case missing [list _279_/Y reclaim_missing/A]] code output result
  check "unknown access pin fails the repair" \
    [expr {$code == 1 && [string match {*reclaim_missing/A*} $output]
           && ![file exists $out/repair_missing/design.odb]}] \
    "exit $code: [lindex [split [string trim $output] \n] end]"

  lassign [repair_case protected [list $escaped_pin]] code output result
  check "repair with a protected access pin exits 0" [expr {$code == 0}] \
    "exit $code: [lindex [split [string trim $output] \n] end]"
  check "protected access net not rerouted" \
    [expr {$clock_net in $protected_nets && [dict exists $result access_nets]
           && $clock_net ni [value $result access_nets] && $clock_net ni [value $result nets]}] \
    "$clock_net in {[value $result access_nets]} or {[value $result nets]}"
}

if {$failures} {
  puts "eco_gcd: $failures check(s) failed"
  exit 1
}
puts "eco_gcd: all checks passed"
