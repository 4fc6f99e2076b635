# ----------------------------------------------------------------------------
# protected.tcl : canonical dump of the named nets only
# ----------------------------------------------------------------------------

set ::reclaim_library 1
source [file join $::env(RECLAIM_SCRIPTS) canonical.tcl]

read_db $::env(RECLAIM_ODB)
set channel [open $::env(RECLAIM_NETS) r]
set names [split [string trim [read $channel]] "\n"]
close $channel
if {$names eq {}} {
  puts stderr "protected.tcl: $::env(RECLAIM_NETS) names no net"
  exit 1
}
set count [canonical::write $::env(RECLAIM_OUT) $names]
puts "protected.tcl: $count nets"
