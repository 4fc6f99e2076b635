# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the full-size image pipeline
# ----------------------------------------------------------------------------

IMGPIPE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IMGPIPE_ROOT := $(abspath $(IMGPIPE_FLOW)/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME    ?= imgpipe
export DESIGN_NICKNAME = $(DESIGN_NAME)

IMGPIPE_JSON ?= $(IMGPIPE_ROOT)/designs/$(DESIGN_NAME).json
export VERILOG_FILES = $(addprefix $(IMGPIPE_ROOT)/,$(shell jq -r '.files[]' $(IMGPIPE_JSON)))
export SDC_FILE      = $(IMGPIPE_FLOW)/flow.sdc

# POST_CTS_TCL sources the SDC again, and ORFS has unset SDC_FILE by then.
export IMGPIPE_SDC   = $(SDC_FILE)

# ============================================================================
# Libraries
# ============================================================================

# RVT first, so registers, clock buffers, ties and taps come from the lowest
# leakage flavor. LVT and SLVT stay open to the repair steps.
export ASAP7_USE_VT = RVT LVT SLVT

FAKERAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um average.
export LAYER_PARASITICS_FILE = $(IMGPIPE_FLOW)/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set proc_period *//p' $(SDC_FILE))
export SYNTH_MEMORY_MAX_BITS  = 16384
export SYNTH_SCRIPT           = $(IMGPIPE_FLOW)/synth.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The core is sized in floorplan.tcl from the synthesized cell area, so that
# the cells fill IMGPIPE_UTILIZATION percent of the core outside the SRAMs
# and their halos.
export IMGPIPE_UTILIZATION  ?= 65
export IMGPIPE_ASPECT       ?= 1.0
export IMGPIPE_SRAM_ROWS    ?= 2
export IMGPIPE_CHANNEL      ?= 18
export IMGPIPE_DIE_MARGIN    = 2.16

export PRE_FLOORPLAN_TCL    = $(IMGPIPE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(IMGPIPE_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Setup is repaired towards 10% of the processing period at global route,
# before and after the stock power recovery (grt_post.tcl). On the full-size
# block repair stops short of it, and detailed routing ends inside the window
# of 5 to 10%.
export SETUP_SLACK_MARGIN  ?= 80
export HOLD_SLACK_MARGIN   ?= 10

# Global-route estimates fell short of the extracted slew on a few long nets
# (334 ps against the 320 ps limit), so slew is repaired with 10% to spare.
export SLEW_MARGIN         ?= 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY_LB_ADDON ?= 0.20

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(IMGPIPE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(IMGPIPE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Routing and power recovery
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(IMGPIPE_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(IMGPIPE_FLOW)/grt_post.tcl
export RECOVER_POWER         = 100

# ============================================================================
# Every stage
# ============================================================================

# test_mode selects the clocks ahead of the port budgets' reference pins, and
# the stock metrics' report_checks -from then does not finish.
export SKIP_REPORT_METRICS = 1
