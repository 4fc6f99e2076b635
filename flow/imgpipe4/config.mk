# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the four-stage image pipeline
# ----------------------------------------------------------------------------

IMGPIPE4_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The first block's settings, hooks and SDCs apply unchanged but for the
# adders' carry network below. Its floorplan.tcl and macros.tcl size the
# core from the synthesized area and set the sixteen SRAMs in two rows of
# eight by the same rule.
export DESIGN_NAME = imgpipe4

BLOCK_JSON   ?= $(abspath $(IMGPIPE4_FLOW)/../../designs/imgpipe4.json)
IMGPIPE_JSON  = $(BLOCK_JSON)

include $(IMGPIPE4_FLOW)/../imgpipe/config.mk

# Carry network of the adders
# ORFS maps every adder's carry with its Kogge-Stone network unless this
# variable is set, and with it the block synthesizes to 95,665 cells,
# above the size check's 90,000. Any value drops that map and Yosys takes
# its own Brent-Kung network. -noabc repeats a flag of SYNTH_ARGS, so it
# changes nothing else.
export SYNTH_OPERATIONS_ARGS = -noabc

# Test clock branches
# With the fourth stage the processing tree's insertion delay is about
# 117 ps above the pixel tree's at the slow corner, and in test mode, where
# test_clk reaches all three trees, the routed start had its pixel port
# registers 110.3 ps from the mean arrival against signoff's 100 ps (5% of
# the test period). This hook delays test_clk's branch into each faster
# clock mux until the trees' mean arrivals agree, then runs the first
# block's hook unchanged.
export POST_CTS_TCL = $(IMGPIPE4_FLOW)/cts_post.tcl
