#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# repair_passes_gcd.tcl : marker repair in passes on gcd
# ----------------------------------------------------------------------------

# Fixture and output folders
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
set fixture [file join $root build tcl dev]
if {[info exists env(RECLAIM_FIXTURE)]} {
  set fixture $env(RECLAIM_FIXTURE)
}
set out [file join $root build tcl tests repair_passes]
if {[info exists env(RECLAIM_TEST_OUT)]} {
  set out $env(RECLAIM_TEST_OUT)
}

# "--plant NAME" puts a fault into the sessions named, and the checks named
# must then fail:
#   earlier-ignored  repair_plan returns the pass's own markers alone (plan
#                    and ECO sessions): "later plan holds shared earlier
#                    markers", "earlier markers cut to shared nets", "later
#                    plan holds nothing else", "default later plans",
#                    "limit_3 later plans"
#   earlier-kept     repair_plan adds every earlier marker, uncut (plan and
#                    ECO sessions): "later plan holds shared earlier
#                    markers", "earlier markers cut to shared nets", "later
#                    plan leaves out unshared earlier markers", "unshared
#                    earlier markers left out", "later plan holds nothing else"
#   duplicates       repair_plan adds shared earlier markers without looking
#                    for them in the plan (plan and ECO sessions): "no
#                    duplicate in a plan", "later plan holds nothing else",
#                    "limit_3 later plans"
#   limit-ignored    the ECO session's repair loop has no pass limit (ECO
#                    sessions): "default passes within the limit", "limit_1
#                    passes within the limit", "limit_0 passes within the
#                    limit", "limit 1 runs one pass at most", "limit 0 turns
#                    the repair off"
set plant [expr {[lindex $argv 0] eq "--plant" ? [lindex $argv 1] : ""}]
set plants {
  earlier-ignored {
    procs {
      proc eco::repair_plan {markers earlier} {
        return $markers
      }
    }
  }
  earlier-kept {
    procs {
      proc eco::repair_plan {markers earlier} {
        set plan $markers
        foreach item $earlier {
          if {$item ni $plan} {
            lappend plan $item
          }
        }
        return $plan
      }
    }
  }
  duplicates {
    procs {
      proc eco::repair_plan {markers earlier} {
        set nets {}
        foreach item $markers {
          lappend nets {*}[lindex $item 6]
        }
        set plan $markers
        foreach item $earlier {
          set shared {}
          foreach name [lindex $item 6] {
            if {$name in $nets} {
              lappend shared $name
            }
          }
          if {$shared ne {}} {
            lappend plan [lreplace $item 6 6 $shared]
          }
        }
        return $plan
      }
    }
  }
  limit-ignored {
    edit {{ && $pass < $repair_passes} {}}
  }
}
if {$plant ne "" && ![dict exists $plants $plant]} {
  puts "FAIL  unknown plant $plant (one of [join [dict keys $plants] {, }])"
  exit 1
}
proc plant_part {part} {
  global plant plants
  if {$plant eq "" || ![dict exists $plants $plant $part]} {
    return ""
  }
  return [dict get $plants $plant $part]
}

set test_name repair_passes_gcd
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
set begin [clock seconds]

# Nets of the fixture: name, wired, protected
spit $out/nets.tcl {
  read_db $::env(RECLAIM_ODB)
  set block [ord::get_db_block]
  set channel [open $::env(RECLAIM_OUT) w]
  puts $channel [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set protected [expr {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]}]
    foreach iterm [$net getITerms] {
      if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
        set protected 1
      }
    }
    puts $channel [list [$net getName] [expr {[$net getWire] ne "NULL"}] $protected]
  }
  close $channel
}
lassign [run $out/nets.tcl [list RECLAIM_ODB $odb RECLAIM_OUT $out/nets.txt] $out/nets.log] \
  code output seconds
set listed [expr {$code == 0 && [file exists $out/nets.txt]}]
check "nets listed" $listed "exit $code: [lindex [split [string trim $output] \n] end]"
if {!$listed} {
  puts "repair_passes_gcd: the fixture's nets cannot be listed, nothing else can be checked"
  exit 1
}
set net_lines [split [string trim [slurp $out/nets.txt]] "\n"]
set dbu [lindex $net_lines 0]

# ----------------------------------------------------------------------------
# Plan of a later pass
# ----------------------------------------------------------------------------

# Plan items with their net lists sorted, so that items compare as lists
proc tidy {items} {
  return [lmap item $items {
    lassign $item layer x0 y0 x1 y1 fixed free
    list $layer $x0 $y0 $x1 $y1 [lsort $fixed] [lsort $free]
  }]
}

# Items are {layer x0 y0 x1 y1 protected_nets other_nets} in DBU
set own1      {M2 100 200 118 218 clk_a n1}
set own2      {M3 400 500 403 518 clk_b {n2 req_msg[1]}}
set shared    {M2 10 20 28 38 clk_a n1}
set cut_from  {M4 60 70 63 88 clk_c {n9 n2}}
set cut_to    {M4 60 70 63 88 clk_c n2}
set bracket   {M3 700 800 718 803 net77 {req_msg[1]}}
set same_cut  {M2 10 20 28 38 clk_a {n8 n1}}
set unshared  {M2 900 900 918 918 clk_a n5}
set unshared2 {M5 1 1 2 2 clk_d {n6 n7}}

lassign [tidy [list $own1 $own2 $shared $cut_from $cut_to $bracket $same_cut $unshared $unshared2]] \
  own1 own2 shared cut_from cut_to bracket same_cut unshared unshared2

# name, own markers, earlier markers, expected plan
set cases [list \
  first      [list $own1 $own2] {} \
             [list $own1 $own2] \
  later      [list $own1 $own2] [list $shared $unshared $cut_from $own1 $bracket $shared $same_cut $unshared2] \
             [list $own1 $own2 $shared $cut_to $bracket] \
  unshared   [list $own1 $own2] [list $unshared $unshared2] \
             [list $own1 $own2]]

set case_lines {}
foreach {name own earlier expected} $cases {
  lappend case_lines [list $name $own $earlier]
}
spit $out/plan_cases.txt [join $case_lines "\n"]
spit $out/plan.tcl [string map [list @ECO@ [list $eco] @PLANT@ [plant_part procs]] {
read_db $::env(RECLAIM_ODB)
set ::reclaim_eco_library 1
source @ECO@
@PLANT@
set input [open $::env(RECLAIM_CASES) r]
set channel [open $::env(RECLAIM_OUT) w]
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line name own earlier
  puts $channel [list $name [eco::repair_plan $own $earlier]]
}
close $channel
close $input
}]
lassign [run $out/plan.tcl [list RECLAIM_ODB $odb RECLAIM_CASES $out/plan_cases.txt \
                              RECLAIM_OUT $out/plan_results.txt] $out/plan.log] code output seconds
set results [dict create]
if {$code == 0 && [file exists $out/plan_results.txt]} {
  foreach line [split [string trim [slurp $out/plan_results.txt]] "\n"] {
    dict set results [lindex $line 0] [lindex $line 1]
  }
}
check "plan session runs every case" [expr {$code == 0 && [dict size $results] == [llength $cases] / 4}] \
  "exit $code: [lindex [split [string trim $output] \n] end]"

proc result {name} {
  global results
  return [expr {[dict exists $results $name] ? [tidy [dict get $results $name]] : {}}]
}
proc duplicates {items} {
  set seen [dict create]
  set found {}
  foreach item $items {
    if {[dict exists $seen $item]} {
      lappend found $item
    }
    dict set seen $item 1
  }
  return $found
}

set first [result first]
set later [result later]
check "first pass plan is its own markers" \
  [expr {[dict exists $results first] && [lsort $first] eq [lsort [list $own1 $own2]]}] $first
check "later plan keeps its own markers" \
  [expr {[dict exists $results later] && $own1 in $later && $own2 in $later}] $later
set missing [lmap item [list $shared $cut_to $bracket] {expr {$item in $later ? [continue] : $item}}]
check "later plan holds shared earlier markers" [expr {[dict exists $results later] && $missing eq {}}] \
  "missing: $missing"
check "earlier markers cut to shared nets" \
  [expr {$cut_to in $later && $cut_from ni $later && $same_cut ni $later}] $later
set kept [lmap item [list $unshared $unshared2] {expr {$item in $later ? $item : [continue]}}]
check "later plan leaves out unshared earlier markers" [expr {[dict exists $results later] && $kept eq {}}] \
  "kept: $kept"
check "unshared earlier markers left out" \
  [expr {[dict exists $results unshared] && [lsort [result unshared]] eq [lsort [list $own1 $own2]]}] \
  [result unshared]
set doubled {}
foreach {name own earlier expected} $cases {
  lappend doubled {*}[duplicates [result $name]]
}
check "no duplicate in a plan" [expr {[dict size $results] > 0 && $doubled eq {}}] "duplicated: $doubled"
set other {}
foreach {name own earlier expected} $cases {
  if {[lsort [result $name]] ne [lsort $expected]} {
    lappend other $name
  }
}
check "later plan holds nothing else" [expr {[dict size $results] > 0 && $other eq {}}] \
  "cases [join $other {, }]: [lmap name $other {result $name}]"

# ----------------------------------------------------------------------------
# ECO sessions whose repair reaches a later pass
# ----------------------------------------------------------------------------

# Every wired signal net but the two of the buffer removal is protected
# through RECLAIM_PROTECTED_NETS, so the route's check finds markers beside
# held vias and the net laid anew meets other held wires.
set protected [dict create]
set further {}
foreach line [lrange $net_lines 1 end] {
  lassign $line name wired guarded
  if {$guarded} {
    dict set protected $name 1
  } elseif {$wired && $name ni {_164_ net133}} {
    dict set protected $name 1
    lappend further $name
  }
}
spit $out/protected.txt "[join $further \n]\n"
spit $out/list.tsv "reclaim-changes\t1\nstart\t-\ndbu\t1000
swap\t0\t_279_\tINVx1_ASAP7_75t_SL\tINVx1_ASAP7_75t_R
remove_buffer\t0\tplace133\tBUFx2_ASAP7_75t_L\t_164_\tnet133
"

# A plant edits a copy of eco.tcl, replaces procedures after that copy is
# read as a library, and the copy is then read again with those kept.
set session $eco
set edit [plant_part edit]
if {$edit ne ""} {
  set text [slurp $eco]
  lassign $edit from to
  if {[regexp -all "***=$from" $text] != 1} {
    puts "FAIL  plant $plant does not apply: eco.tcl has not exactly one '$from'"
    exit 1
  }
  set session $out/planted_eco.tcl
  spit $session [string map [list $from $to] $text]
}
set procs [plant_part procs]
if {$procs ne ""} {
  set copy $session
  set session $out/planted_session.tcl
  set planted_procs [lmap {line name} [regexp -all -inline -line {^\s*proc\s+(\S+)} $procs] {set name}]
  spit $session "set ::reclaim_eco_library 1
source [list $copy]
unset ::reclaim_eco_library
$procs
rename proc planted_proc
planted_proc proc {name arguments body} {
  if {\$name in {$planted_procs}} {
    return
  }
  uplevel 1 \[list planted_proc \$name \$arguments \$body\]
}
source [list $copy]
"
}

set common [list \
  RECLAIM_ODB              $odb \
  RECLAIM_CHANGES          $out/list.tsv \
  RECLAIM_PROTECTED_NETS   $out/protected.txt \
  RECLAIM_RULES            $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  RECLAIM_SPEF_CORNERS     "slow 0 fast 0" \
  RECLAIM_FILL             [string trim [slurp $fixture/fill.cells]] \
  RECLAIM_MIN_LAYER        M2 \
  RECLAIM_MAX_LAYER        M7 \
  RECLAIM_CLOCK_MIN_LAYER  M4 \
  RECLAIM_LAYER_ADJUST     0.25 \
  RECLAIM_THREADS          3 \
  RECLAIM_SCRIPTS          [file join $root tcl]]

# Markers of a report in the router's format: {type layer x0 y0 x1 y1 nets}
proc read_report {path} {
  global dbu
  set markers {}
  set type ""
  set nets {}
  foreach line [split [slurp $path] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $text] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] \
                         $nets]
    } else {
      error "$path: unread line '$line'"
    }
  }
  return $markers
}

# Markers between a protected net and another net, as plan items
proc plan_items {markers} {
  global protected
  set items {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 nets
    set fixed {}
    set free {}
    foreach name $nets {
      if {[dict exists $protected $name]} {
        lappend fixed $name
      } else {
        lappend free $name
      }
    }
    if {$fixed ne {} && $free ne {}} {
      lappend items [list $layer $x0 $y0 $x1 $y1 [lsort $fixed] [lsort $free]]
    }
  }
  return $items
}

# Plan file items with their net lists sorted, none where there is no file
proc read_plan {path} {
  if {![file exists $path]} {
    return {}
  }
  return [tidy [lmap line [split [string trim [slurp $path]] "\n"] {
    expr {$line eq "" ? [continue] : $line}
  }]]
}

# Own markers and every shared earlier one, cut to the shared nets
proc later_plan {own given} {
  set nets {}
  foreach item $own {
    lappend nets {*}[lindex $item 6]
  }
  set plan $own
  foreach item $given {
    set shared [lmap name [lindex $item 6] {expr {$name in $nets ? $name : [continue]}}]
    set item [lreplace $item 6 6 $shared]
    if {$shared ne {} && $item ni $plan} {
      lappend plan $item
    }
  }
  return $plan
}

# The repair writes result.tsv as one Tcl dict
proc repair_result {dir} {
  set text [expr {[file exists $dir/result.tsv] ? [slurp $dir/result.tsv] : ""}]
  if {[catch {dict create {*}$text} values]} {
    return [dict create]
  }
  return $values
}

proc pass_dir {dir pass} {
  return [file join $dir [expr {$pass == 1 ? "repair" : "repair_$pass"}]]
}

proc fails {run names detail} {
  foreach name $names {
    check "$run $name" 0 $detail
  }
}

# name, extra environment, pass limit
set runs {
  default  {}                        2
  limit_1  {RECLAIM_REPAIR_PASSES 1} 1
  limit_0  {RECLAIM_REPAIR_PASSES 0} 0
  limit_3  {RECLAIM_REPAIR_PASSES 3} 3
}
set run_checks {
  "keys present" "pass limit reported" "passes within the limit" "pass folders" "taken passes"
  "passes end where the datasheet says" "violations of the last taken pass"
  "markers after of the last checked pass" "delivered files of the last taken pass"
  "repair nets of the taken passes" "later plans" "later passes route only their own nets"
  "no pass failed" "protected wires kept"
}
set keys {markers_before_repair repair_markers repair_nets repair_taken repair_passes repair_pass_limit
          repair_failed repair_access_retries route_violations drc_markers protected_changed}
set reports [dict create]

foreach {run settings limit} $runs {
  set dir $out/$run
  lassign [run $session [concat $common $settings [list RECLAIM_OUT $dir]] $out/$run.log] code output seconds
  set values [report $dir]
  dict set reports $run $values
  set passes [value $values repair_passes -]
  set taken [value $values repair_taken -]
  puts [format "%-8s %6.1fs  markers %s, repairable %s, passes %s, taken %s, after %s, delivered %s" $run \
          $seconds [value $values markers_before_repair -] [value $values repair_markers -] $passes $taken \
          [value $values repair_markers_after -] [value $values route_violations -]]
  check "$run exits 0" [expr {$code == 0}] "exit $code: [lindex [split [string trim $output] \n] end]"
  if {$code != 0 || ![file exists $dir/eco.tsv]} {
    fails $run $run_checks "the session failed"
    continue
  }

  set absent [lmap key $keys {expr {[dict exists $values $key] ? [continue] : $key}}]
  if {[string is integer -strict $passes] && $passes > 0 && ![dict exists $values repair_markers_after]} {
    lappend absent repair_markers_after
  }
  check "$run keys present" [expr {$absent eq {}}] "absent: $absent"
  set numbers [lmap key {markers_before_repair repair_markers repair_taken repair_passes repair_failed
                         route_violations} {value $values $key}]
  if {$absent ne {} || ![string is list [value $values repair_nets]]
      || [lsearch -not -regexp $numbers {^\d+$}] >= 0} {
    fails $run [lrange $run_checks 1 end] "keys absent or not numbers: $numbers"
    continue
  }
  set repairable [value $values repair_markers]
  set failed [value $values repair_failed]
  set delivered [value $values route_violations]

  check "$run pass limit reported" [expr {[value $values repair_pass_limit] eq $limit}] \
    "repair_pass_limit [value $values repair_pass_limit], limit $limit"
  set within [expr {$repairable > 0 && $limit > 0 ? $passes >= 1 && $passes <= $limit : $passes == 0}]
  check "$run passes within the limit" $within "$passes passes, $repairable repairable markers, limit $limit"

  set folders [lsort [lmap path [glob -nocomplain -types d -directory $dir repair*] {file tail $path}]]
  set wanted {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lappend wanted [file tail [pass_dir $dir $pass]]
  }
  set wanted [lsort $wanted]
  check "$run pass folders" [expr {$folders eq $wanted}] "folders {$folders}, wanted {$wanted}"

  # A pass follows a taken one only
  set order [expr {$taken <= $passes && ($taken >= $passes - 1)
                   && ($failed == 0 || ($failed == $passes && $taken == $passes - 1))}]
  check "$run taken passes" $order "taken $taken of $passes, failed $failed"

  # Markers of each pass's check
  set pass_markers [dict create]
  set unread ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set report_path [pass_dir $dir $pass]/drc.rpt
    if {[file exists $report_path] && [catch {dict set pass_markers $pass [read_report $report_path]} message]} {
      set unread $message
    }
  }
  if {[catch {read_report $dir/drc.rpt} final]} {
    set unread $final
    set final {}
  }
  set left [plan_items $final]
  set ended [expr {$unread eq "" && ($passes == $limit || $taken < $passes || $failed > 0 || $left eq {})}]
  check "$run passes end where the datasheet says" $ended \
    "$passes passes of $limit, taken $taken, repairable markers left: [llength $left] $unread"

  if {$taken > 0} {
    set taken_count [expr {[dict exists $pass_markers $taken] ? [llength [dict get $pass_markers $taken]] : -1}]
    set consistent [expr {$delivered == $taken_count && [llength $final] == $delivered
                          && ($taken < $passes || $delivered == [value $values repair_markers_after])}]
  } else {
    set consistent [expr {$delivered == [value $values markers_before_repair] && [llength $final] == $delivered}]
  }
  check "$run violations of the last taken pass" $consistent \
    "route_violations $delivered, repair_markers_after [value $values repair_markers_after -],\
     markers_before_repair [value $values markers_before_repair], taken $taken"

  set checked [expr {$failed == $passes ? $passes - 1 : $passes}]
  if {$checked > 0} {
    set count [expr {[dict exists $pass_markers $checked] ? [llength [dict get $pass_markers $checked]] : "-"}]
    check "$run markers after of the last checked pass" \
      [expr {[value $values repair_markers_after] eq $count}] \
      "repair_markers_after [value $values repair_markers_after], pass $checked has $count"
  } else {
    check "$run markers after of the last checked pass" [expr {$passes == 0 || $failed == 1}]
  }

  set differ {}
  if {$taken > 0} {
    foreach name {drc.rpt design.def design.v slow.spef fast.spef} {
      set path [pass_dir $dir $taken]/$name
      if {![file exists $path] || ![file exists $dir/$name] || [slurp $path] ne [slurp $dir/$name]} {
        lappend differ $name
      }
    }
  }
  check "$run delivered files of the last taken pass" [expr {$differ eq {}}] "differ: $differ"

  set routed {}
  for {set pass 1} {$pass <= $taken} {incr pass} {
    set result [repair_result [pass_dir $dir $pass]]
    lappend routed {*}[value $result nets]
  }
  check "$run repair nets of the taken passes" \
    [expr {[lsort -unique $routed] eq [lsort -unique [value $values repair_nets]]}] \
    "repair_nets {[value $values repair_nets]}, taken passes routed {[lsort -unique $routed]}"

  # Later plans from the check of the pass before
  set first_plan [read_plan [pass_dir $dir 1]/plan.txt]
  set given $first_plan
  set wrong {}
  set own_nets {}
  set strays {}
  if {$passes > 0 && [llength $first_plan] != $repairable} {
    lappend wrong "pass 1 has [llength $first_plan] items, repair_markers $repairable"
  }
  for {set pass 2} {$pass <= $passes} {incr pass} {
    set own [expr {[dict exists $pass_markers [expr {$pass - 1}]]
                   ? [plan_items [dict get $pass_markers [expr {$pass - 1}]]] : {}}]
    set plan [read_plan [pass_dir $dir $pass]/plan.txt]
    set expected [later_plan $own $given]
    if {$own eq {} || [lsort $plan] ne [lsort $expected] || [duplicates $plan] ne {}} {
      lappend wrong "pass $pass: [llength $plan] items, [llength $expected] expected\
        ([llength $own] own), duplicates {[duplicates $plan]}"
    }
    lappend given {*}$plan
    set nets [lsort -unique [concat {*}[lmap item $own {lindex $item 6}]]]
    set result [repair_result [pass_dir $dir $pass]]
    set access [value $result access_nets]
    foreach name [value $result nets] {
      if {$name ni $nets && $name ni $access} {
        lappend strays $name
      }
    }
    foreach name $nets {
      if {$name ni [value $result nets]} {
        lappend strays "$name (not routed)"
      }
    }
    if {![dict exists $result nets]} {
      lappend strays "pass $pass has no result"
    }
  }
  check "$run later plans" [expr {$wrong eq {}}] [join $wrong "; "]
  check "$run later passes route only their own nets" [expr {$strays eq {}}] "strays: $strays"
  check "$run no pass failed" [expr {$failed == 0}] "repair_failed $failed"
  check "$run protected wires kept" [expr {[value $values protected_changed] eq "0"}] \
    [value $values protected_changed_nets ""]
}

# ----------------------------------------------------------------------------
# Across the sessions
# ----------------------------------------------------------------------------

set default [dict get $reports default]
check "default later pass reached" [expr {[value $default repair_passes 0] >= 2}] \
  "repair_passes [value $default repair_passes -]: the pass-2 path was not reached on gcd"
set one [dict get $reports limit_1]
check "limit 1 runs one pass at most" \
  [expr {[dict exists $one repair_passes] && [value $one repair_passes] <= 1
         && ![file exists [pass_dir $out/limit_1 2]]}] \
  "repair_passes [value $one repair_passes -], repair_2 [file exists [pass_dir $out/limit_1 2]]"
set none [dict get $reports limit_0]
check "limit 0 turns the repair off" \
  [expr {[value $none repair_markers 0] > 0 && [value $none repair_passes x] eq "0"
         && [glob -nocomplain -types d -directory $out/limit_0 repair*] eq {}
         && [value $none route_violations x] eq [value $none markers_before_repair y]}] \
  "repairable [value $none repair_markers -], passes [value $none repair_passes -],\
   delivered [value $none route_violations -] of [value $none markers_before_repair -]"
set three [dict get $reports limit_3]
check "limit 3 reaches a refused later pass" \
  [expr {[value $three repair_passes 0] >= 2 && [value $three repair_taken 0] >= 1
         && [value $three repair_taken 0] < [value $three repair_passes 0]
         && [value $three repair_failed x] eq "0"}] \
  "passes [value $three repair_passes -], taken [value $three repair_taken -],\
   failed [value $three repair_failed -]"

puts "run time [expr {[clock seconds] - $begin}] s"
if {$plant ne ""} {
  puts "plant $plant: failed checks: [join $failed_checks {, }]"
}
if {$failures} {
  puts "repair_passes_gcd: $failures check(s) failed"
  exit 1
}
puts "repair_passes_gcd: all checks passed"
