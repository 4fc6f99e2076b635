# ----------------------------------------------------------------------------
# changes.tcl : change list reading, checking and odb edits
# ----------------------------------------------------------------------------

namespace eval changes {
  variable arity
  array set arity {
    swap          3
    resize        6
    remove_buffer 4
    insert_buffer 8
    reroute       1
  }
  variable orients {R0 R90 R180 R270 MX MY MXR90 MYR90}

  # Set where Liberty is loaded, so masters are also checked against it
  variable liberty 0

  # Overlay of the state that checking has reached, on top of the database
  variable overlay
  variable checking 0

  # Instances and nets that the last run of edits touched
  variable touched_insts {}
  variable touched_nets {}
  variable placed_insts {}
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Returns {header records lines}. A record is {line kind group field ...},
# and lines gives the line number of each header key.
proc changes::read_file {path} {
  variable arity
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set header [dict create]
  set lines [dict create]
  set records {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    switch -- $kind {
      reclaim-changes - start - settings - dbu {
        if {[llength $fields] != 2} {
          fail $number "header line $kind needs one value"
        }
        if {$records ne {}} {
          fail $number "header line $kind after the first edit"
        }
        dict set header $kind [lindex $fields 1]
        dict set lines $kind $number
        continue
      }
    }
    if {![info exists arity($kind)]} {
      fail $number "unknown edit kind '$kind'"
    }
    if {[llength $fields] != $arity($kind) + 2} {
      fail $number "$kind needs [expr {$arity($kind) + 2}] fields, has [llength $fields]"
    }
    set group [lindex $fields 1]
    if {![string is integer -strict $group] || $group < 0} {
      fail $number "group '$group' is not a count"
    }
    lappend records [concat [list $number] $fields]
  }

  if {[dict exists $header reclaim-changes]
      && [dict get $header reclaim-changes] ne "1"} {
    fail [dict get $lines reclaim-changes] \
      "format version [dict get $header reclaim-changes] is not supported"
  }
  if {[dict exists $header dbu]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[dict get $header dbu] != $dbu} {
      fail [dict get $lines dbu] "list is in [dict get $header dbu] DBU per um, the database in $dbu"
    }
  }
  return [list $header $records $lines]
}

proc changes::fail {number reason} {
  error "line $number: $reason" {} [list RECLAIM LINE $number]
}

# ----------------------------------------------------------------------------
# State accessors, overlay first
# ----------------------------------------------------------------------------

proc changes::block {} {
  return [ord::get_db_block]
}

proc changes::reset {} {
  variable overlay
  set overlay [dict create inst {} net {} pin {}]
}

proc changes::split_term {term} {
  set cut [string last "/" $term]
  if {$cut < 0} {
    return [list "" $term]
  }
  return [list [string range $term 0 [expr {$cut - 1}]] \
            [string range $term [expr {$cut + 1}] end]]
}

# Master name of an instance, or "" where none exists
proc changes::inst_master {name} {
  variable overlay
  variable checking
  if {$checking && [dict exists $overlay inst $name]} {
    return [dict get $overlay inst $name]
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc changes::net_exists {name} {
  variable overlay
  variable checking
  if {$checking && [dict exists $overlay net $name]} {
    return [expr {[dict get $overlay net $name] ne "gone"}]
  }
  return [expr {[[block] findNet $name] ne "NULL"}]
}

proc changes::master {name} {
  return [[ord::get_db] findMaster $name]
}

# Signal input and output terminals of a buffer master
proc changes::buffer_terms {master_name} {
  set master [master $master_name]
  if {$master eq "NULL"} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      default { return {} }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  variable liberty
  if {$liberty} {
    set cell [sta::find_liberty_cell $master_name]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      return {}
    }
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# Whether a terminal exists in the current state
proc changes::term_exists {term} {
  lassign [split_term $term] inst_name pin
  if {$inst_name eq ""} {
    return [expr {[[block] findBTerm $pin] ne "NULL"}]
  }
  set master_name [inst_master $inst_name]
  if {$master_name eq ""} {
    return 0
  }
  set master [master $master_name]
  return [expr {$master ne "NULL" && [$master findMTerm $pin] ne "NULL"}]
}

# Net of a terminal in the current state, "" if unconnected
proc changes::term_net {term} {
  variable overlay
  variable checking
  if {$checking && [dict exists $overlay pin $term]} {
    return [dict get $overlay pin $term]
  }
  lassign [split_term $term] inst_name pin
  if {$inst_name eq ""} {
    set object [[block] findBTerm $pin]
  } else {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      return ""
    }
    set object [$inst findITerm $pin]
  }
  if {$object eq "NULL" || [$object getNet] eq "NULL"} {
    return ""
  }
  return [[$object getNet] getName]
}

# Whether a terminal is a sink: an instance input or an output port
proc changes::term_is_sink {term} {
  lassign [split_term $term] inst_name pin
  if {$inst_name eq ""} {
    set bterm [[block] findBTerm $pin]
    return [expr {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"}]
  }
  set mterm [[master [inst_master $inst_name]] findMTerm $pin]
  return [expr {[$mterm getIoType] eq "INPUT"}]
}

# Signal terminals on a net in the current state
proc changes::net_terms {name} {
  variable overlay
  variable checking
  set terms {}
  set fresh [expr {$checking && [dict exists $overlay net $name]
                   && [dict get $overlay net $name] eq "new"}]
  set net [[block] findNet $name]
  if {$net ne "NULL" && !$fresh} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
  }
  set result {}
  foreach term $terms {
    if {$checking && [dict exists $overlay pin $term]
        && [dict get $overlay pin $term] ne $name} {
      continue
    }
    lappend result $term
  }
  if {$checking} {
    dict for {term net_name} [dict get $overlay pin] {
      if {$net_name eq $name && $term ni $result} {
        lappend result $term
      }
    }
  }
  return $result
}

proc changes::net_has_port {name} {
  foreach term [net_terms $name] {
    if {[string first "/" $term] < 0} {
      return 1
    }
  }
  return 0
}

proc changes::inst_dont_touch {name} {
  set inst [[block] findInst $name]
  return [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
}

proc changes::net_dont_touch {name} {
  set net [[block] findNet $name]
  return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# ----------------------------------------------------------------------------
# Expected state of each kind
# ----------------------------------------------------------------------------

proc changes::need_master {number name} {
  variable liberty
  if {[master $name] eq "NULL"} {
    fail $number "master $name is not in the libraries"
  }
  if {$liberty && [sta::find_liberty_cell $name] eq "NULL"} {
    fail $number "master $name has no Liberty cell in this scene"
  }
}

proc changes::need_instance {number name master_name} {
  set current [inst_master $name]
  if {$current eq ""} {
    fail $number "instance $name does not exist"
  }
  if {$current ne $master_name} {
    fail $number "instance $name is $current, expected $master_name"
  }
  if {[inst_dont_touch $name]} {
    fail $number "instance $name is dont_touch"
  }
}

proc changes::need_free_names {number inst_name net_name} {
  if {[inst_master $inst_name] ne ""} {
    fail $number "instance name $inst_name is taken"
  }
  if {[net_exists $net_name]} {
    fail $number "net name $net_name is taken"
  }
}

proc changes::need_place {number x y orient} {
  variable orients
  if {![string is integer -strict $x] || ![string is integer -strict $y]} {
    fail $number "location $x $y is not in DBU"
  }
  if {$orient ni $orients} {
    fail $number "orientation $orient is unknown"
  }
}

# Checks one record against the current state. Returns the facts that the
# edit needs: for remove_buffer the moved loads, for buffers their terminals.
proc changes::check {record} {
  set number [lindex $record 0]
  set kind [lindex $record 1]
  set fields [lrange $record 3 end]
  switch -- $kind {
    swap {
      lassign $fields name old new
      need_instance $number $name $old
      need_master $number $new
      if {$old eq $new} {
        fail $number "new master equals the old one"
      }
      set old_master [master $old]
      set new_master [master $new]
      if {[$old_master getWidth] != [$new_master getWidth]
          || [$old_master getHeight] != [$new_master getHeight]} {
        fail $number "$new does not have the footprint of $old"
      }
      foreach mterm [$old_master getMTerms] {
        if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
          fail $number "$new has no pin [$mterm getName]"
        }
      }
      return {}
    }
    resize {
      lassign $fields name old new x y orient
      need_instance $number $name $old
      need_master $number $new
      need_place $number $x $y $orient
      set new_master [master $new]
      foreach mterm [[master $old] getMTerms] {
        if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
          fail $number "$new has no pin [$mterm getName]"
        }
      }
      return {}
    }
    remove_buffer {
      lassign $fields name master_name kept removed
      need_instance $number $name $master_name
      set terms [buffer_terms $master_name]
      if {$terms eq {}} {
        fail $number "$master_name is not a buffer"
      }
      lassign $terms input output
      if {$kept eq $removed} {
        fail $number "kept and removed net are the same"
      }
      set input_net [term_net $name/$input]
      set output_net [term_net $name/$output]
      if {$input_net ne $kept} {
        fail $number "input of $name is on '$input_net', expected $kept"
      }
      if {$output_net ne $removed} {
        fail $number "output of $name is on '$output_net', expected $removed"
      }
      foreach net_name [list $kept $removed] {
        if {[net_dont_touch $net_name]} {
          fail $number "net $net_name is dont_touch"
        }
      }
      if {[net_has_port $removed]} {
        fail $number "removed net $removed has a top-level port"
      }
      set loads {}
      foreach term [net_terms $removed] {
        if {$term ne "$name/$output"} {
          lappend loads $term
        }
      }
      return [list $input $output $loads]
    }
    insert_buffer {
      lassign $fields name master_name x y orient driving new_net moved
      need_master $number $master_name
      need_place $number $x $y $orient
      need_free_names $number $name $new_net
      set terms [buffer_terms $master_name]
      if {$terms eq {}} {
        fail $number "$master_name is not a buffer"
      }
      if {![net_exists $driving]} {
        fail $number "driving net $driving does not exist"
      }
      if {[net_dont_touch $driving]} {
        fail $number "net $driving is dont_touch"
      }
      set loads [split $moved ","]
      if {$loads eq {}} {
        fail $number "no load is moved"
      }
      foreach term $loads {
        if {![term_exists $term]} {
          fail $number "load $term does not exist"
        }
        set net_name [term_net $term]
        if {$net_name ne $driving} {
          fail $number "load $term is on '$net_name', expected $driving"
        }
        if {![term_is_sink $term]} {
          fail $number "$term is not a load"
        }
      }
      if {[llength [lsort -unique $loads]] != [llength $loads]} {
        fail $number "a load is listed twice"
      }
      return [concat $terms [list $loads]]
    }
    reroute {
      lassign $fields net_name
      if {![net_exists $net_name]} {
        fail $number "net $net_name does not exist"
      }
      if {[net_dont_touch $net_name]} {
        fail $number "net $net_name is dont_touch"
      }
      return {}
    }
  }
}

# Records the effect of a checked edit in the overlay
proc changes::advance {record facts} {
  variable overlay
  set kind [lindex $record 1]
  set fields [lrange $record 3 end]
  switch -- $kind {
    swap - resize {
      dict set overlay inst [lindex $fields 0] [lindex $fields 2]
    }
    remove_buffer {
      lassign $fields name master_name kept removed
      lassign $facts input output loads
      foreach term $loads {
        dict set overlay pin $term $kept
      }
      dict set overlay pin $name/$input ""
      dict set overlay pin $name/$output ""
      dict set overlay inst $name ""
      dict set overlay net $removed gone
    }
    insert_buffer {
      lassign $fields name master_name x y orient driving new_net
      lassign $facts input output loads
      dict set overlay inst $name $master_name
      dict set overlay net $new_net new
      dict set overlay pin $name/$input $driving
      dict set overlay pin $name/$output $new_net
      foreach term $loads {
        dict set overlay pin $term $new_net
      }
    }
  }
}

# Checks every record in order against the state the earlier ones leave.
# Raises the first mismatch and changes nothing.
proc changes::check_all {records} {
  variable checking
  reset
  set checking 1
  set code [catch {
    foreach record $records {
      advance $record [check $record]
    }
  } message options]
  set checking 0
  reset
  return -options $options $message
}

# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------

proc changes::db_term {term} {
  lassign [split_term $term] inst_name pin
  if {$inst_name eq ""} {
    return [[block] findBTerm $pin]
  }
  return [[[block] findInst $inst_name] findITerm $pin]
}

proc changes::move_term {term net} {
  set object [db_term $term]
  if {[$object getNet] ne "NULL"} {
    $object disconnect
  }
  $object connect $net
}

proc changes::touch_net {name} {
  variable touched_nets
  if {$name ni $touched_nets} {
    lappend touched_nets $name
  }
}

proc changes::touch_inst {name} {
  variable touched_insts
  if {$name ni $touched_insts} {
    lappend touched_insts $name
  }
}

proc changes::inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Applies one record, which must have been checked. Returns the journal
# entry that undoing it needs.
proc changes::edit {record facts} {
  variable placed_insts
  set kind [lindex $record 1]
  set fields [lrange $record 3 end]
  set block [block]
  switch -- $kind {
    swap {
      lassign $fields name old new
      set inst [$block findInst $name]
      if {![$inst swapMaster [master $new]]} {
        error "swap of $name to $new was refused"
      }
      touch_inst $name
      return {}
    }
    resize {
      lassign $fields name old new x y orient
      set inst [$block findInst $name]
      set before [concat [$inst getLocation] [$inst getOrient]]
      if {![$inst swapMaster [master $new]]} {
        error "resize of $name to $new was refused"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      touch_inst $name
      lappend placed_insts $name
      foreach net_name [inst_nets $inst] {
        touch_net $net_name
      }
      return $before
    }
    remove_buffer {
      lassign $fields name master_name kept removed
      lassign $facts input output loads
      set inst [$block findInst $name]
      set before [concat [$inst getLocation] [$inst getOrient] [list $loads]]
      set kept_net [$block findNet $kept]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      foreach term $loads {
        move_term $term $kept_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy [$block findNet $removed]
      touch_net $kept
      return $before
    }
    insert_buffer {
      lassign $fields name master_name x y orient driving new_net
      lassign $facts input output loads
      set net [odb::dbNet_create $block $new_net]
      set inst [odb::dbInst_create $block [master $master_name] $name]
      if {$net eq "NULL" || $inst eq "NULL"} {
        error "could not create $name or $new_net"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm $input] connect [$block findNet $driving]
      [$inst findITerm $output] connect $net
      foreach term $loads {
        move_term $term $net
      }
      touch_inst $name
      lappend placed_insts $name
      touch_net $driving
      touch_net $new_net
      return {}
    }
    reroute {
      touch_net [lindex $fields 0]
      return {}
    }
  }
}

# Checks the whole list, then applies it. Returns one journal entry a record.
proc changes::apply_all {records} {
  variable touched_insts
  variable touched_nets
  variable placed_insts
  set touched_insts {}
  set touched_nets {}
  set placed_insts {}
  check_all $records

  # An edit that fails after checking undoes the ones before it, newest first
  set journal {}
  set done {}
  if {[catch {
    foreach record $records {
      lappend journal [edit $record [check $record]]
      lappend done $record
    }
  } message options]} {
    foreach record [lreverse $done] entry [lreverse $journal] {
      set undo [inverse $record $entry]
      catch {edit $undo [check $undo]}
    }
    return -options $options $message
  }
  return $journal
}

# Splits a checked list into the swaps that may go first and the rest. A
# swap goes first unless an earlier resize, removal or insertion names its
# instance. Swaps change only a master, and a Vt sibling has the same pins,
# so the rest then meets exactly the state that it was checked against.
proc changes::split_swaps {records} {
  set named [dict create]
  set early {}
  set rest {}
  foreach record $records {
    set kind [lindex $record 1]
    set name [lindex $record 3]
    if {$kind eq "swap" && ![dict exists $named $name]} {
      lappend early $record
      continue
    }
    lappend rest $record
    if {$kind in {resize remove_buffer insert_buffer}} {
      dict set named $name 1
    }
  }
  return [list $early $rest]
}

# Inverse of a record, given the journal entry written when it was applied
proc changes::inverse {record entry} {
  lassign $record number kind group
  set fields [lrange $record 3 end]
  switch -- $kind {
    swap {
      lassign $fields name old new
      return [list $number swap $group $name $new $old]
    }
    resize {
      lassign $fields name old new x y orient
      if {$entry eq {}} {
        set inst [[block] findInst $name]
        set entry [concat [$inst getLocation] [$inst getOrient]]
      }
      lassign $entry x0 y0 orient0
      return [list $number resize $group $name $new $old $x0 $y0 $orient0]
    }
    remove_buffer {
      lassign $fields name master_name kept removed
      if {$entry eq {}} {
        fail $number "no record of the loads that $name drove"
      }
      lassign $entry x0 y0 orient0 loads
      return [list $number insert_buffer $group $name $master_name \
                $x0 $y0 $orient0 $kept $removed [join $loads ","]]
    }
    insert_buffer {
      lassign $fields name master_name x y orient driving new_net
      return [list $number remove_buffer $group $name $master_name \
                $driving $new_net]
    }
    reroute {
      return $record
    }
  }
}
