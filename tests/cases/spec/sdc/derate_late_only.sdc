# ----------------------------------------------------------------------------
# derate_late_only.sdc : late derates only for the gcd fixture
# ----------------------------------------------------------------------------

set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

