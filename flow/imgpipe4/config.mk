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
