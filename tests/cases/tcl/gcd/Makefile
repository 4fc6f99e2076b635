# ----------------------------------------------------------------------------
# Makefile : routed, extracted gcd fixture for the Tcl scripts
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../../..)
HERE    := $(ROOT)/tests/cases/tcl/gcd
FIXTURE := $(ROOT)/tests/fixtures/gcd
WORK    ?= $(ROOT)/build/tcl/dev
RESULTS := $(WORK)/results/asap7/gcd/base
CORES   ?= 3

# Stock flow
FLOW_ARGS := DESIGN_CONFIG=$(FIXTURE)/config.mk WORK_HOME=$(WORK) \
             ASAP7_USE_VT="RVT LVT SLVT" CORNER=WC CORNERS="slow fast" \
             SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' \
             FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
             HOLD_SLACK_MARGIN=5 NUM_CORES=$(CORES)

.PHONY: all flow clean
all: $(WORK)/slow.spef $(WORK)/fast.spef $(WORK)/func.sdc $(WORK)/test.sdc \
     $(WORK)/slow.libs $(WORK)/fast.libs $(WORK)/fill.cells

flow: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb:
	$(MAKE) -f $(FLOW_HOME)/Makefile $(FLOW_ARGS)

# Parasitics per corner
$(WORK)/slow.spef $(WORK)/fast.spef &: $(RESULTS)/6_final.odb $(HERE)/extract.tcl
	cd $(WORK) && RECLAIM_ODB=$(RESULTS)/6_final.odb \
	  RECLAIM_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  RECLAIM_OUT=$(WORK) openroad -no_splash -exit $(HERE)/extract.tcl \
	  > $(WORK)/extract.log 2>&1

# Mode constraints
$(WORK)/func.sdc $(WORK)/test.sdc: $(WORK)/%.sdc: $(FIXTURE)/constraint.sdc $(HERE)/derate.sdc
	cat $^ > $@

# Liberty lists of the corners, one path a line
$(WORK)/slow.libs $(WORK)/fast.libs: $(WORK)/%.libs: $(RESULTS)/6_final.odb
	$(MAKE) -s -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) \
	  print-$(shell echo $* | tr a-z A-Z)_LIB_FILES \
	  | sed -n 's/^[A-Z_]*LIB_FILES: *//p' | tr ' ' '\n' | sed '/^$$/d' > $@
	test -s $@

# Filler masters of the platform
$(WORK)/fill.cells: $(RESULTS)/6_final.odb
	$(MAKE) -s -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) print-FILL_CELLS \
	  | sed -n 's/^FILL_CELLS: *//p' > $@
	test -s $@

clean:
	rm -rf $(WORK)
