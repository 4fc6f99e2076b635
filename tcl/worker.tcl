# ----------------------------------------------------------------------------
# worker.tcl : timer worker for one scene
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(RECLAIM_SCRIPTS)] && $::env(RECLAIM_SCRIPTS) ne ""} {
  set script_dir $::env(RECLAIM_SCRIPTS)
}
source [file join $script_dir changes.tcl]

namespace eval worker {
  variable scene "-"
  variable load_error ""
  variable journal [dict create]
  variable master_class [dict create]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc worker::open_out {path} {
  set channel [open $path.tmp w]
  fconfigure $channel -translation lf -encoding utf-8 -buffersize 1048576
  return $channel
}

proc worker::close_out {channel path} {
  close $channel
  file rename -force $path.tmp $path
}

proc worker::flag {value} {
  return [expr {$value ? 1 : 0}]
}

# Timer values come back as text in command units, INF where untimed
proc worker::number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "-"
  }
  return [format %.3f $value]
}

# Later or earlier of the rise and fall values, whichever is timed
proc worker::worst {side rise fall} {
  set rise [number $rise]
  set fall [number $fall]
  if {$rise eq "-"} {
    return $fall
  }
  if {$fall eq "-"} {
    return $rise
  }
  return [format %.3f [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]]
}

proc worker::capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $message
  }
  return $text
}

# LEF class of a master, as the design dump names it
proc worker::master_class {master} {
  variable master_class
  set name [$master getName]
  if {![dict exists $master_class $name]} {
    set type [$master getType]
    switch -glob -- $type {
      CORE_SPACER  { set class FILL }
      CORE_WELLTAP { set class TAP }
      CORE_TIE*    { set class TIE }
      ENDCAP*      { set class ENDCAP }
      BLOCK*       { set class BLOCK }
      PAD*         { set class PAD }
      CORE*        { set class CORE }
      default      { set class OTHER }
    }
    dict set master_class $name $class
  }
  return [dict get $master_class $name]
}

proc worker::direction {io_type} {
  switch -- $io_type {
    INPUT   { return in }
    OUTPUT  { return out }
    default { return inout }
  }
}

# Limits of a check report, by pin. A long pin name may stand on a line of
# its own, with its figures on the next. OpenSTA leaves a figure blank where
# it is exactly -1, as the slack of a fanout one load past its limit, so a
# row is read from its pin and limit alone, and a row that does not read
# stops the dump.
proc worker::limit_rows {text} {
  set rows [dict create]
  set pending ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] ni {(MET) (VIOLATED)}} {
      set pending [expr {[llength $words] == 1 ? [lindex $words 0] : ""}]
      continue
    }
    if {[string is space [string index $line 0]]} {
      set pin $pending
    } else {
      set pin [lindex $words 0]
      set words [lrange $words 1 end]
    }
    set pending ""
    set figures [lrange $words 0 end-1]
    if {$pin eq "" || [llength $figures] ni {2 3}
        || ![string is double -strict [lindex $figures 0]]} {
      error "limit check row not read: '$line'"
    }
    dict set rows $pin [lindex $figures 0]
  }
  return $rows
}

# Database name of a timer pin. The timer drops the escapes that the
# database keeps in names such as a_reg\[3\], so every file uses these.
proc worker::db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getName]
}

# Leaf pins of instances, then the pins of top-level ports
proc worker::timer_pins {} {
  set pins {}
  foreach pin [get_pins -quiet -hierarchical *] {
    if {![$pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  foreach port [get_ports -quiet *] {
    set pin [sta::get_port_pin $port]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# ready
# ----------------------------------------------------------------------------

proc worker::cmd_ready {} {
  variable scene
  variable load_error
  if {$load_error ne ""} {
    error $load_error
  }
  sta::find_timing
  return $scene
}

# ----------------------------------------------------------------------------
# derates
# ----------------------------------------------------------------------------

# set_timing_derate lines of the scene, as the timer writes them back
proc worker::derate_settings {} {
  close [file tempfile path reclaim-derates.sdc]
  sta::write_sdc -no_timestamp -digits 6 $path
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $path

  set parser [interp create -safe]
  $parser eval {
    set settings {}
    proc get_cells {names} { return [list instance [lindex $names 0]] }
    proc get_lib_cells {names} { return [list libcell [lindex $names 0]] }
    proc get_nets {names} { return [list net [lindex $names 0]] }
    proc set_timing_derate {args} {
      global settings
      set flags {}
      set value ""
      set object {}
      foreach word $args {
        if {[string index $word 0] eq "-"} {
          lappend flags $word
        } elseif {$value eq ""} {
          set value $word
        } else {
          set object $word
        }
      }
      lappend settings [list $flags $value $object]
    }
  }
  set command ""
  foreach line $lines {
    if {$command eq "" && ![string match "set_timing_derate*" $line]} {
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      $parser eval $command
      set command ""
    }
  }
  set settings [$parser eval {set settings}]
  interp delete $parser
  return $settings
}

# Smallest derate over rise, fall, clock and data, as a fraction
proc worker::derate_fraction {factors type side} {
  set fraction ""
  foreach path {-clock -data} {
    foreach edge {-rise -fall} {
      set factor 1.0
      if {[dict exists $factors "$type $side $path $edge"]} {
        set factor [dict get $factors "$type $side $path $edge"]
      }
      set derate [expr {$side eq "-early" ? 1.0 - $factor : $factor - 1.0}]
      if {$fraction eq "" || $derate < $fraction} {
        set fraction $derate
      }
    }
  }
  return [format %.4f $fraction]
}

proc worker::cmd_derates {path} {
  set global [dict create]
  set by_object [dict create]
  foreach setting [derate_settings] {
    lassign $setting flags value object
    set types {}
    set side *
    set route *
    set edge *
    foreach flag $flags {
      switch -- $flag {
        -cell_delay - -net_delay - -cell_check { lappend types $flag }
        -early - -late { set side $flag }
        -clock - -data { set route $flag }
        -rise - -fall { set edge $flag }
      }
    }
    if {$types eq {}} {
      set types {-cell_delay -net_delay}
    }

    # One factor for each combination, so that an instance or library cell
    # setting overrides the global one combination by combination
    set sides [expr {$side eq "*" ? {-early -late} : [list $side]}]
    set routes [expr {$route eq "*" ? {-clock -data} : [list $route]}]
    set edges [expr {$edge eq "*" ? {-rise -fall} : [list $edge]}]
    if {$object ne {}} {
      set object [list [lindex $object 0] [plain_name [lindex $object 1]]]
    }
    foreach type $types {
      foreach one_side $sides {
        foreach one_route $routes {
          foreach one_edge $edges {
            set key "$type $one_side $one_route $one_edge"
            if {$object eq {}} {
              dict set global $key $value
            } else {
              dict set by_object $object $key $value
            }
          }
        }
      }
    }
  }

  set channel [open_out $path]
  puts $channel "object\tkind\tearly\tlate"
  foreach {kind type} {cell -cell_delay net -net_delay} {
    puts $channel [join [list * $kind [derate_fraction $global $type -early] \
                           [derate_fraction $global $type -late]] "\t"]
  }

  # Each macro, and any other instance with a derate of its own, gets its
  # effective cell derate: instance first, then its library cell, then global.
  set rows 2
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set own [dict exists $by_object [list instance [plain_name $name]]]
    if {!$own && [master_class [$inst getMaster]] ne "BLOCK"} {
      continue
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set cell_key [list libcell ""]
    if {$cell ne "NULL"} {
      set cell_key [list libcell [plain_name "[[$cell liberty_library] name]/[$cell name]"]]
    }
    set factors $global
    if {[dict exists $by_object $cell_key]} {
      set factors [dict merge $factors [dict get $by_object $cell_key]]
    }
    if {$own} {
      set factors [dict merge $factors \
                     [dict get $by_object [list instance [plain_name $name]]]]
    }
    puts $channel [join [list $name cell \
                           [derate_fraction $factors -cell_delay -early] \
                           [derate_fraction $factors -cell_delay -late]] "\t"]
    incr rows
  }
  close_out $channel $path
  return $rows
}

# ----------------------------------------------------------------------------
# dump_design
# ----------------------------------------------------------------------------

proc worker::clock_pins {} {
  set pins [dict create]
  foreach pin [timer_pins] {
    if {[sta::is_clock $pin]} {
      dict set pins [db_name $pin] 1
    }
  }
  return $pins
}

proc worker::cmd_dump_design {dir} {
  file mkdir $dir
  set block [ord::get_db_block]
  set clocks [clock_pins]

  set insts [open_out $dir/instances.tsv]
  set pins [open_out $dir/pins.tsv]
  puts $insts "name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight"
  puts $pins "inst\tpin\tnet\tdir\tclock"
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {$status in {UNPLACED SUGGESTED}} {
      set status NONE
    }
    puts $insts [join [list $name [$master getName] {*}[$inst getLocation] \
                         [$inst getOrient] $status [flag [$inst isDoNotTouch]] \
                         [master_class $master] [$master getWidth] \
                         [$master getHeight]] "\t"]
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      puts $pins [join [list $name $pin [$net getName] \
                          [direction [$mterm getIoType]] \
                          [flag [dict exists $clocks $name/$pin]]] "\t"]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    puts $pins [join [list - $name [$net getName] \
                        [direction [$bterm getIoType]] \
                        [flag [dict exists $clocks $name]]] "\t"]
  }
  close_out $insts $dir/instances.tsv
  close_out $pins $dir/pins.tsv

  set nets [open_out $dir/nets.tsv]
  puts $nets "name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port"
  foreach net [$block getNets] {
    set length 0
    set vias 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [wire_length $wire] length vias
    }
    puts $nets [join [list [$net getName] [$net getSigType] \
                        [flag [$net isDoNotTouch]] [flag [$net isSpecial]] \
                        $length $vias [flag [llength [$net getBTerms]]]] "\t"]
  }
  close_out $nets $dir/nets.tsv

  set header [open_out $dir/header.tsv]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width -
  set row_height -
  if {$row ne ""} {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  puts $header "key\tvalue"
  puts $header "top\t[$block getName]"
  puts $header "dbu\t[$block getDbUnitsPerMicron]"
  puts $header "die\t[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $header "core\t[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $header "site_width\t$site_width"
  puts $header "row_height\t$row_height"
  close_out $header $dir/header.tsv
  return $count
}

# Routed length and via count of a wire, from its decoded paths
proc worker::wire_length {wire} {
  variable decoder
  if {![info exists decoder]} {
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set points [dict create]
  set length 0
  set vias 0
  set last {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set last {}
        if {$op == 1} {
          set last [dict get $points [$decoder getJunctionValue]]
        }
      }
      4 - 5 {
        set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {$last ne {}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $last 0])
                            + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      6 - 7 {
        incr vias
      }
      12 {
        break
      }
    }
  }
  return [list $length $vias]
}

# ----------------------------------------------------------------------------
# dump_timing, dump_pins, endpoints
# ----------------------------------------------------------------------------

# Instance inputs and output ports on a database net
proc worker::load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Slew, capacitance and fanout limits by timer pin name, from the timer's own
# checks, so Liberty, SDC and defaults all count. net NULL checks every pin.
proc worker::limits {net} {
  set limits [dict create]
  dict set limits max_slew [limit_rows [capture {
    sta::report_slew_checks $net 100000000 0 0 [sta::scenes] max
  }]]
  dict set limits max_cap [limit_rows [capture {
    sta::report_capacitance_checks $net 100000000 0 0 [sta::scenes] max
  }]]
  dict set limits max_fanout [limit_rows [capture {
    sta::report_fanout_checks $net 100000000 0 0 [sta::scenes] max
  }]]
  return $limits
}

# One row of the timing dump; fanouts holds the load count by net name
proc worker::timing_row {pin scene limits fanouts} {
  set timer_name [get_full_name $pin]
  set arrival_max [worst max [sta::pin_property $pin arrival_max_rise] \
                     [sta::pin_property $pin arrival_max_fall]]
  set arrival_min [worst min [sta::pin_property $pin arrival_min_rise] \
                     [sta::pin_property $pin arrival_min_fall]]
  set cap -
  set fanout -
  if {[$pin is_driver]} {
    set net [$pin net]
    if {$net ne "NULL"} {
      set cap [format %.4f [expr {[$net capacitance $scene max] * 1e15}]]
      set net_name [[sta::sta_to_db_net $net] getName]
      if {[dict exists $fanouts $net_name]} {
        set fanout [dict get $fanouts $net_name]
      }
    }
  }
  foreach limit {max_slew max_cap max_fanout} {
    set rows [dict get $limits $limit]
    set $limit [expr {[dict exists $rows $timer_name] ? [dict get $rows $timer_name] : "-"}]
  }
  return [join [list [db_name $pin] \
                  [number [sta::pin_property $pin slack_max]] \
                  [number [sta::pin_property $pin slack_min]] \
                  $arrival_max $arrival_min \
                  [number [sta::pin_property $pin slew_max]] \
                  $cap $max_slew $max_cap $fanout $max_fanout] "\t"]
}

proc worker::timing_header {channel} {
  puts $channel [join {pin setup_slack hold_slack arrival_max arrival_min slew_max
    cap max_slew max_cap fanout max_fanout} "\t"]
}

proc worker::cmd_dump_timing {path} {
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  set limits [limits NULL]

  # Fanout of each net from the database
  set fanouts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set fanouts [$net getName] [load_count $net]
  }

  set channel [open_out $path]
  timing_header $channel
  set count 0
  foreach pin [timer_pins] {
    puts $channel [timing_row $pin $scene $limits $fanouts]
    incr count
  }
  close_out $channel $path
  return $count
}

# Timer pin of a database pin or port name, NULL where the timer has none
proc worker::find_db_pin {name} {
  foreach candidate [list $name [plain_name $name]] {
    if {[catch {sta::find_pin $candidate} pin] || $pin eq "NULL"} {
      continue
    }
    if {![$pin is_hierarchical] && ![catch {db_name $pin} found] && $found eq $name} {
      return $pin
    }
  }
  return NULL
}

# The list holds one object a line, "pin NAME" or "net NAME". A net stands
# for every pin on it. Names that the timer does not know, such as the pins
# of a removed buffer, are left out of the file.
proc worker::cmd_dump_pins {path list} {
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  set channel [open $list r]
  set lines [split [read $channel] "\n"]
  close $channel

  # Timer pins by database name
  set pins [dict create]
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {}} {
      continue
    }
    lassign $words kind name
    if {[llength $words] != 2 || $kind ni {pin net}} {
      error "$list line $number: expected 'pin NAME' or 'net NAME'"
    }
    set names [list $name]
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set names {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
    }
    foreach name $names {
      if {![dict exists $pins $name]} {
        set pin [find_db_pin $name]
        if {$pin ne "NULL"} {
          dict set pins $name $pin
        }
      }
    }
  }

  # Limits and fanouts of the nets on those pins only. The timer checks a
  # pin with no net only in its report over the whole design.
  set limits [dict create max_slew {} max_cap {} max_fanout {}]
  set fanouts [dict create]
  set seen [dict create]
  dict for {name pin} $pins {
    set net [$pin net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    dict for {limit rows} [limits $net] {
      dict for {timer_name value} $rows {
        dict set limits $limit $timer_name $value
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {POWER GROUND}} {
      dict set fanouts [$db_net getName] [load_count $db_net]
    }
  }

  set channel [open_out $path]
  timing_header $channel
  dict for {name pin} $pins {
    puts $channel [timing_row $pin $scene $limits $fanouts]
  }
  close_out $channel $path
  return [dict size $pins]
}

proc worker::cmd_endpoints {path} {
  # Capturing clock of the worst path end at each endpoint
  set clocks [dict create]
  set ends [sta::find_path_ends NULL {} NULL 0 [sta::scenes] max \
              $sta::group_path_count_max 1 1 0 -1e30 1e30 0 {} 1 0 1 0 1 0]
  foreach end $ends {
    set name [db_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $clocks $name] || $slack < [lindex [dict get $clocks $name] 0]} {
      set clock "-"
      if {[$end target_clk] ne "NULL"} {
        set clock [sta::get_name [$end target_clk]]
      }
      dict set clocks $name [list $slack $clock]
    }
  }

  set channel [open_out $path]
  puts $channel "pin\tsetup_slack\thold_slack\tclock"
  set count 0
  foreach pin [sta::endpoints] {
    set name [db_name $pin]
    set clock "-"
    if {[dict exists $clocks $name]} {
      set clock [lindex [dict get $clocks $name] 1]
    }
    puts $channel [join [list $name [number [sta::pin_property $pin slack_max]] \
                           [number [sta::pin_property $pin slack_min]] $clock] "\t"]
    incr count
  }
  close_out $channel $path
  return $count
}

# ----------------------------------------------------------------------------
# apply, revert
# ----------------------------------------------------------------------------

proc worker::record_key {record} {
  return [join [lrange $record 1 end] "\t"]
}

proc worker::cmd_apply {path} {
  variable journal
  lassign [changes::read_file $path] header records
  set entries [changes::apply_all $records]
  foreach record $records entry $entries {
    dict set journal [record_key $record] $entry
  }
  return [llength $records]
}

proc worker::cmd_revert {path} {
  variable journal
  lassign [changes::read_file $path] header records
  set inverse {}
  foreach record [lreverse $records] {
    set entry {}
    if {[dict exists $journal [record_key $record]]} {
      set entry [dict get $journal [record_key $record]]
    }
    lappend inverse [changes::inverse $record $entry]
  }
  changes::apply_all $inverse
  foreach record $records {
    dict unset journal [record_key $record]
  }
  return [llength $records]
}

# ----------------------------------------------------------------------------
# annotate, unannotated
# ----------------------------------------------------------------------------

proc worker::cmd_annotate {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  read_spef $path
  return [file size $path]
}

# Byte ranges of the scene's SPEF: header, name map and each net's section
proc worker::index_spef {} {
  variable spef
  if {[info exists spef]} {
    return
  }
  set channel [open $::env(RECLAIM_SPEF) r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel

  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "$::env(RECLAIM_SPEF) holds no *D_NET section"
  }
  set names [dict create]
  set map_start [string first "\n*NAME_MAP" $text]
  if {$map_start >= 0 && $map_start < $first} {
    foreach line [split [string range $text $map_start $first] "\n"] {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index $name
      }
    }
  }
  set sections [dict create]
  set start $first
  while {$start >= 0} {
    set next [string first "\n*D_NET " $text [expr {$start + 1}]]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    set name [lindex [string range $text [expr {$start + 8}] [expr {$start + 600}]] 0]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set key [plain_name $name]
    if {[dict exists $sections $key]} {
      dict set sections $key ambiguous
    } else {
      dict set sections $key [list $start $end]
    }
    set start $next
  }
  set spef [dict create text $text header [string range $text 0 $first] \
              sections $sections]
}

# The database and the SPEF writer escape different characters in a name
# (a\[3\] against a\.b\[3\]), so names are matched without backslashes.
proc worker::plain_name {name} {
  return [string map {\\ ""} $name]
}

proc worker::cmd_restore {path} {
  variable spef
  index_spef
  set channel [open $path r]
  set names [regexp -all -inline {\S+} [read $channel]]
  close $channel
  set sections [dict get $spef sections]
  set text [dict get $spef header]
  foreach name $names {
    set key [plain_name $name]
    if {![dict exists $sections $key]} {
      error "net $name is not in $::env(RECLAIM_SPEF)"
    }
    if {[dict get $sections $key] eq "ambiguous"} {
      error "net $name matches two nets of $::env(RECLAIM_SPEF)"
    }
    lassign [dict get $sections $key] start end
    append text [string range [dict get $spef text] $start [expr {$end - 1}]] "\n"
  }
  close [file tempfile partial reclaim-restore.spef]
  set channel [open $partial w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
  set code [catch {read_spef $partial} message]
  file delete $partial
  if {$code} {
    error $message
  }
  return [llength $names]
}

proc worker::cmd_unannotated {path} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set nets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} {
      continue
    }
    set pin [sta::find_pin $line]
    if {$pin eq "NULL"} {
      error "unannotated report names '$line', which is not a pin"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[load_count $db_net] > 0} {
      lappend nets [$db_net getName]
    }
  }
  set nets [lsort -unique $nets]
  set channel [open_out $path]
  foreach net $nets {
    puts $channel $net
  }
  close_out $channel $path
  return [llength $nets]
}

# ----------------------------------------------------------------------------
# Request loop
# ----------------------------------------------------------------------------

proc worker::reply {id status text} {
  regsub -all {[\r\n]+} $text " " text
  puts stdout [string trimright "@@ $id $status $text"]
  flush stdout
}

proc worker::serve {} {
  variable load_error
  set commands {
    ready 0 derates 1 dump_design 1 dump_timing 1 dump_pins 2 endpoints 1
    apply 1 annotate 1 restore 1 revert 1 unannotated 1 quit 0
  }
  while {[gets stdin line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {}} {
      continue
    }
    set id [lindex $words 0]
    set command [lindex $words 1]
    set arguments [lrange $words 2 end]
    if {![dict exists $commands $command]} {
      reply $id err "unknown command '$command'"
      continue
    }
    if {[llength $arguments] != [dict get $commands $command]} {
      reply $id err "$command takes [dict get $commands $command] argument(s)"
      continue
    }
    if {$command eq "quit"} {
      reply $id ok ""
      return
    }
    if {$load_error ne "" && $command ne "ready"} {
      reply $id err $load_error
      continue
    }
    set start [clock milliseconds]
    if {[catch {cmd_$command {*}$arguments} result]} {
      puts "reclaim-worker: $command failed: $::errorInfo"
      reply $id err $result
    } else {
      puts "reclaim-worker: $command took [expr {[clock milliseconds] - $start}] ms"
      reply $id ok $result
    }
  }
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Scripts that want the procedures alone set ::reclaim_library first
if {[info exists ::reclaim_library]} {
  return
}
fconfigure stdout -buffering line
if {[info exists ::env(RECLAIM_SCENE)]} {
  set worker::scene $::env(RECLAIM_SCENE)
}
if {[catch {source [file join $script_dir scene.tcl]} message]} {
  set worker::load_error "scene $worker::scene did not load: $message"
  puts "reclaim-worker: $::errorInfo"
}
set changes::liberty 1
worker::serve
