# ----------------------------------------------------------------------------
# scene.tcl : load one timing scene from the environment
# ----------------------------------------------------------------------------

foreach name {RECLAIM_ODB RECLAIM_LIBS RECLAIM_SPEF RECLAIM_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reclaim-scene: $name is not set"
  }
}
foreach path [concat $::env(RECLAIM_ODB) $::env(RECLAIM_LIBS) \
                $::env(RECLAIM_SPEF) $::env(RECLAIM_SDC)] {
  if {![file readable $path]} {
    error "reclaim-scene: cannot read $path"
  }
}

if {[info exists ::env(RECLAIM_THREADS)]} {
  set_thread_count $::env(RECLAIM_THREADS)
}

# Database and libraries
read_db $::env(RECLAIM_ODB)
foreach path $::env(RECLAIM_LIBS) {
  read_liberty $path
}

# Constraints and parasitics
# Variables that the settings give a mode are set globally before its SDC is
# read, since an SDC may branch on them (a built clock tree, for example).
if {[info exists ::env(RECLAIM_SDC_VARS)]} {
  foreach {name value} $::env(RECLAIM_SDC_VARS) {
    set ::$name $value
  }
}
read_sdc $::env(RECLAIM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RECLAIM_SPEF)

# Every number leaves the scene in ps and fF whatever the Liberty units are,
# so the command units are set only once the SDC has been read in its own.
sta::set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
