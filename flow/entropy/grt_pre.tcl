# ----------------------------------------------------------------------------
# grt_pre.tcl : settings for global routing and its repair
# ----------------------------------------------------------------------------

# The stock power recovery calls report_power with no corner, which OpenSTA
# refuses once two corners are loaded. The slow corner is reported instead.
if {[info commands ::entropy_report_power] eq ""} {
  rename ::report_power ::entropy_report_power
  proc ::report_power {args} {
    if {"-corner" ni $args && "-scene" ni $args} {
      lappend args -corner slow
    }
    ::entropy_report_power {*}$args
  }
}
