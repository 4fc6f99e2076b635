# ----------------------------------------------------------------------------
# roles.tcl : role of every instance of a routed block
# ----------------------------------------------------------------------------

read_db $::env(ROLES_ODB)
set block [ord::get_db_block]

proc is_register {master} {
  return [regexp {^(DFF|DHL|DLL|SDF|ICG|ASYNC)} [$master getName]]
}

# Clock network
# Every cell reached from a clock port through cells that are not registers
# or macros, which takes in the tree buffers and the clock muxes.
set clock_cells [dict create]
set queue {}
foreach port $::env(ROLES_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "roles.tcl: no port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[is_register [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

# Roles
set out [open $::env(ROLES_TSV) w]
puts $out "instance\tmaster\trole\tarea_um2"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set role macro
  } elseif {$type ne "CORE" && ![string match CORE_* $type]} {
    set role physical
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set role physical
  } elseif {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
    set role clock
  } elseif {[is_register $master]} {
    set role register
  } elseif {[string match hold* $name]} {
    set role hold
  } elseif {[string match BUF* [$master getName]]} {
    set role rest
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        set role port_buffer
      }
    }
  } else {
    set role rest
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out "[string map {\\ {}} $name]\t[$master getName]\t$role\t[format %.4f $area]"
}
close $out
