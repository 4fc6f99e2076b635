# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the entropy coder
# ----------------------------------------------------------------------------

ENTROPY_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ENTROPY_ROOT := $(abspath $(ENTROPY_FLOW)/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME    ?= entropy
export DESIGN_NICKNAME = $(DESIGN_NAME)

BLOCK_JSON ?= $(ENTROPY_ROOT)/designs/$(DESIGN_NAME).json
export VERILOG_FILES = $(addprefix $(ENTROPY_ROOT)/,$(shell jq -r '.files[]' $(BLOCK_JSON)))
export SDC_FILE      = $(ENTROPY_FLOW)/flow.sdc

# POST_CTS_TCL sources the SDC again, and ORFS has unset SDC_FILE by then.
export ENTROPY_SDC   = $(SDC_FILE)

# ============================================================================
# Libraries
# ============================================================================

# RVT first, so registers, clock buffers, ties and taps come from the lowest
# leakage flavor. LVT and SLVT stay open to the repair steps.
export ASAP7_USE_VT = RVT LVT SLVT

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um average.
export LAYER_PARASITICS_FILE = $(ENTROPY_FLOW)/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set code_period *//p' $(SDC_FILE))
export SYNTH_MEMORY_MAX_BITS  = 16384
export SYNTH_SCRIPT           = $(ENTROPY_FLOW)/synth.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The core is sized in floorplan.tcl from the synthesized cell area, so that
# the cells fill ENTROPY_UTILIZATION percent of it.
export ENTROPY_UTILIZATION ?= 65
export ENTROPY_ASPECT      ?= 1.0
export ENTROPY_DIE_MARGIN   = 2.16

export PRE_FLOORPLAN_TCL = $(ENTROPY_FLOW)/floorplan.tcl

# The power recovery at global route gives up about 30 ps of the slack that
# repair leaves. Repair after the clock tree reached 79 ps with an 80 ps
# margin, which would end near 49 ps against the 47.5 ps floor of 5% of the
# coding period, so the margin is 100 ps.
export SETUP_SLACK_MARGIN ?= 100
export HOLD_SLACK_MARGIN  ?= 10

# Global-route estimates fall short of the extracted slew on long nets, so
# slew is repaired with 10% to spare.
export SLEW_MARGIN        ?= 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY_LB_ADDON ?= 0.20

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(ENTROPY_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ENTROPY_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Routing and power recovery
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(ENTROPY_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENTROPY_FLOW)/grt_post.tcl
export RECOVER_POWER         = 100

# ============================================================================
# Every stage
# ============================================================================

# test_mode selects the clocks ahead of the port budgets' reference pins, and
# the stock metrics' report_checks -from then does not finish.
export SKIP_REPORT_METRICS = 1
