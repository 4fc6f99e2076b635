# ----------------------------------------------------------------------------
# operators.tcl : fault operators for draw.tcl and plant.tcl
# ----------------------------------------------------------------------------

namespace eval fault {
  variable operators {
    flip_comparison negate_condition scale_constant drop_statement
    swap_arguments swap_and_or drop_derate
  }
  variable flips {< > > < <= >= >= <= == != != == eq ne ne eq in ni ni in}
  variable fixed_callees {min max Some Ok Err vec assert assert_eq assert_ne
    format print println eprint eprintln write writeln panic}
  variable tcl_blocks {proc namespace variable global upvar if elseif else
    foreach for while switch}
  variable columns {id file line operator at check note}
}

proc fault::language {path} {
  switch -- [file extension $path] {
    .rs     { return rs }
    .tcl    { return tcl }
    .sdc    { return sdc }
    default { error "no fault operators for $path" }
  }
}

# Operators that apply to each language
proc fault::allowed {language} {
  switch -- $language {
    rs  { return {flip_comparison negate_condition scale_constant drop_statement swap_arguments swap_and_or} }
    tcl { return {flip_comparison negate_condition scale_constant drop_statement swap_and_or} }
    sdc { return {drop_derate} }
  }
}

# ----------------------------------------------------------------------------
# Masking
# ----------------------------------------------------------------------------

# The line with string contents and trailing comments blanked, so that
# operators never match inside them and positions stay those of the line
proc fault::masked {line language} {
  set out ""
  set quoted 0
  set length [string length $line]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $line $i]
    if {$quoted} {
      if {$char eq "\\" && $i + 1 < $length} {
        append out "  "
        incr i
        continue
      }
      if {$char eq "\""} {
        set quoted 0
        append out $char
      } else {
        append out " "
      }
      continue
    }
    if {$char eq "\""} {
      set quoted 1
      append out $char
      continue
    }
    if {$language eq "rs" && [string range $line $i [expr {$i + 1}]] eq "//"} {
      append out [string repeat " " [expr {$length - $i}]]
      break
    }
    append out $char
  }
  return $out
}

proc fault::is_comment {line language} {
  set text [string trim $line]
  if {$text eq ""} {
    return 1
  }
  if {$language eq "rs"} {
    return [expr {[string match //* $text] || [string match #\\\[* $text]}]
  }
  return [string match #* $text]
}

proc fault::balanced {text} {
  foreach {open close} {( ) \[ \] \{ \}} {
    set depth 0
    foreach char [split $text ""] {
      if {$char eq $open} {
        incr depth
      } elseif {$char eq $close} {
        incr depth -1
        if {$depth < 0} {
          return 0
        }
      }
    }
    if {$depth != 0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Each site is {first last replacement}, indices into the line. A replacement
# of "\0" drops the whole line. `previous` is the code line above, masked.
proc fault::sites {line language operator {previous ""}} {
  variable flips
  variable fixed_callees
  variable tcl_blocks
  set mask [masked $line $language]
  set text [string trim $mask]
  set sites {}
  switch -- $operator {
    flip_comparison {
      set pattern { (<=|>=|==|!=|<|>) }
      if {$language eq "tcl"} {
        set pattern { (<=|>=|==|!=|<|>|eq|ne|in|ni) }
        if {![regexp {(^|\s|\[)(if|elseif|while|expr)\s} $mask]} {
          return {}
        }
      }
      foreach {whole token} [regexp -all -indices -inline $pattern $mask] {
        lassign $token first last
        set old [string range $line $first $last]
        lappend sites [list $first $last [dict get $flips $old]]
      }
    }
    negate_condition {
      if {$language eq "rs"} {
        set pattern {^(\s*(?:\}\s*else\s+)?(?:if|while)\s+)(.*\S)\s*\{\s*$}
      } else {
        set pattern {^(\s*(?:\}\s*)?(?:if|elseif|while)\s+\{)(.*\S)\}\s+\{\s*$}
      }
      if {[regexp -indices $pattern $mask -> head condition]} {
        lassign $condition first last
        set old [string range $line $first $last]
        if {![string match "let *" $old]} {
          lappend sites [list $first $last "!($old)"]
        }
      }
    }
    scale_constant {
      foreach span [regexp -all -indices -inline {[0-9]+(?:\.[0-9]+)?} $mask] {
        lassign $span first last
        set before [string index $mask [expr {$first - 1}]]
        set after [string index $mask [expr {$last + 1}]]
        if {[regexp {[A-Za-z0-9_.$]} $before] || [regexp {[A-Za-z0-9_]} $after]} {
          continue
        }
        set old [string range $line $first $last]
        if {$old == 0} {
          continue
        }
        if {[string first . $old] < 0} {
          set new [expr {$old * 2}]
        } else {
          set new [expr {double($old) * 2.0}]
        }
        lappend sites [list $first $last $new]
      }
    }
    drop_statement {
      if {$language eq "rs"} {
        if {![string match *\; $text] || ![balanced $text]} {
          return {}
        }
        if {[regexp {^(let|return|use|pub|mod|const|static|type)\M} $text]
            || [regexp {^[\}\)\]\.\?]} $text]} {
          return {}
        }
        set above [string trim $previous]
        if {$above ne "" && ![regexp {[\{\};]$} $above]} {
          return {}
        }
      } else {
        if {![balanced $text] || [string index $text end] eq "\\"
            || [string index [string trim $previous] end] eq "\\"} {
          return {}
        }
        if {[regexp {^[\}\]]} $text] || [lindex [split $text] 0] in $tcl_blocks} {
          return {}
        }
      }
      lappend sites [list 0 [expr {[string length $line] - 1}] "\0"]
    }
    swap_arguments {
      if {[regexp {\mfn\s} $mask]} {
        return {}
      }
      set pattern {\m([A-Za-z_][A-Za-z0-9_]*)\(([^(),]+), ([^(),]+)\)}
      foreach {whole name first_arg second_arg} [regexp -all -indices -inline $pattern $mask] {
        set callee [string range $line {*}$name]
        set a [string range $line {*}$first_arg]
        set b [string range $line {*}$second_arg]
        if {$callee in $fixed_callees || [string trim $a] eq [string trim $b]} {
          continue
        }
        lassign $first_arg first
        lassign $second_arg - last
        lappend sites [list $first $last "$b, $a"]
      }
    }
    swap_and_or {
      foreach span [regexp -all -indices -inline { (&&|\|\|) } $mask] {
        lassign $span first last
        incr first
        incr last -1
        set old [string range $line $first $last]
        lappend sites [list $first $last [expr {$old eq "&&" ? "||" : "&&"}]]
      }
    }
    drop_derate {
      if {[regexp {^set_timing_derate\M} $text]} {
        lappend sites [list 0 [expr {[string length $line] - 1}] "\0"]
      }
    }
    default {
      error "unknown operator $operator"
    }
  }
  return $sites
}

# The line after the fault at site `at` (1-based), or "\0" for a dropped line
proc fault::apply {line language operator at {previous ""}} {
  set sites [sites $line $language $operator $previous]
  if {$at < 1 || $at > [llength $sites]} {
    error "$operator has [llength $sites] site(s) on this line, not $at"
  }
  lassign [lindex $sites [expr {$at - 1}]] first last replacement
  if {$replacement eq "\0"} {
    return "\0"
  }
  return [string replace $line $first $last $replacement]
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

proc fault::read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[string index $text end] eq "\n"} {
    set text [string range $text 0 end-1]
  }
  return [split $text "\n"]
}

proc fault::write_lines {path lines} {
  set channel [open $path w]
  fconfigure $channel -translation lf
  puts $channel [join $lines "\n"]
  close $channel
}

# Lines that may carry a fault: code outside comments and Rust test modules
proc fault::code_lines {lines language} {
  set code {}
  set number 0
  foreach line $lines {
    incr number
    if {$language eq "rs" && [string trim $line] eq "#\[cfg(test)\]"} {
      break
    }
    if {![is_comment $line $language]} {
      lappend code $number
    }
  }
  return $code
}

# The masked code line above line `number` (1-based), for drop_statement
proc fault::previous_code {lines language number} {
  for {set i [expr {$number - 2}]} {$i >= 0} {incr i -1} {
    set line [lindex $lines $i]
    if {![is_comment $line $language]} {
      return [masked $line $language]
    }
  }
  return ""
}

# Text without blanks, line continuations or trailing commas, so that a
# statement that a formatter has split over lines still compares equal
proc fault::normal {text} {
  regsub -all {\\\n} $text "" text
  regsub -all {\s+} $text "" text
  regsub -all {,([\}\)\]])} $text {\1} text
  return $text
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc fault::read_table {path} {
  variable columns
  set rows {}
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {$fields eq $columns} {
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "$path:$number: [llength $fields] fields, [llength $columns] expected"
    }
    set row [dict create]
    foreach key $columns value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}
