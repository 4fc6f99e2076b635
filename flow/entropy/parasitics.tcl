# ----------------------------------------------------------------------------
# parasitics.tcl : wire RC estimates for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and above, mostly M5, at 19 ohm/um rather than the
# platform's 51.
set_wire_rc -clock -layer M5
