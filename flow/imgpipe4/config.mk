# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the four-stage image pipeline
# ----------------------------------------------------------------------------

IMGPIPE4_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The first block's settings, hooks and SDCs apply unchanged. Its
# floorplan.tcl and macros.tcl size the core from the synthesized area and
# set the sixteen SRAMs in two rows of eight by the same rule.
export DESIGN_NAME = imgpipe4

BLOCK_JSON   ?= $(abspath $(IMGPIPE4_FLOW)/../../designs/imgpipe4.json)
IMGPIPE_JSON  = $(BLOCK_JSON)

include $(IMGPIPE4_FLOW)/../imgpipe/config.mk
