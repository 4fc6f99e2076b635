# ----------------------------------------------------------------------------
# config_ci.mk : ORFS settings for the reduced image pipeline
# ----------------------------------------------------------------------------

# Two SRAMs stand in one row along the top edge. Everything else follows the
# full-size block.
export DESIGN_NAME       = imgpipe_ci
export IMGPIPE_SRAM_ROWS = 1

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
