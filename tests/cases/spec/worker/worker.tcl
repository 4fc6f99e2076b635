# ----------------------------------------------------------------------------
# worker.tcl : stand-in timer worker serving fixed dumps
# ----------------------------------------------------------------------------

# The dumps sit beside the database named in RECLAIM_ODB, and the derate
# table is read from the set_timing_derate commands of RECLAIM_SDC.
set data [file dirname $::env(RECLAIM_ODB)]
set scene $::env(RECLAIM_SCENE)

# SDC stand-ins
namespace eval sdc {
  variable rows [dict create]
}

proc get_cells {names} { return $names }
proc get_ports {names} { return $names }
proc get_pins {names} { return $names }
proc all_inputs {args} { return {} }
proc all_outputs {args} { return {} }
proc current_design {args} {}
proc create_clock {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_case_analysis {args} {}
proc set_propagated_clock {args} {}

proc set_timing_derate {args} {
  set side ""
  set kind ""
  set value ""
  set objects {}
  foreach word $args {
    switch -- $word {
      -early      { set side early }
      -late       { set side late }
      -cell_delay { set kind cell }
      -net_delay  { set kind net }
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$objects eq ""} {
    set objects {*}
  }
  foreach object $objects {
    set key [list $object $kind]
    if {![dict exists $sdc::rows $key]} {
      dict set sdc::rows $key [dict create early 0 late 0]
    }
    dict set sdc::rows $key $side [format %.4f [expr {abs($value - 1.0)}]]
  }
}

source $::env(RECLAIM_SDC)

proc reply {id status text} {
  puts stdout [string trimright "@@ $id $status $text"]
  flush stdout
}

proc copy_into {from to} {
  file copy -force $from $to
}

fconfigure stdout -buffering line
puts "stand-in worker: scene $scene loaded from $data"
while {[gets stdin line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set id [lindex $words 0]
  set command [lindex $words 1]
  set target [lindex $words 2]
  switch -- $command {
    ready {
      reply $id ok $scene
    }
    derates {
      set channel [open $target w]
      puts $channel "object\tkind\tearly\tlate"
      dict for {key values} $sdc::rows {
        puts $channel "[lindex $key 0]\t[lindex $key 1]\t[dict get $values early]\t[dict get $values late]"
      }
      close $channel
      reply $id ok [dict size $sdc::rows]
    }
    dump_design {
      file mkdir $target
      foreach name {header instances pins nets} {
        copy_into [file join $data dump $name.tsv] $target
      }
      reply $id ok 4
    }
    dump_timing - dump_pins {
      copy_into [file join $data timing.tsv] $target
      reply $id ok 1
    }
    endpoints {
      copy_into [file join $data endpoints.tsv] $target
      reply $id ok 1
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
