# ----------------------------------------------------------------------------
# Makefile : routed gcd variants and the OpenROAD tests
# ----------------------------------------------------------------------------

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/cases/spec
WORK  ?= $(ROOT)/build/spec/gcd
CORES ?= 3
BASE  := $(WORK)/results/asap7/gcd/base

.PHONY: fixture variants openroad-tests clean

# Routed and extracted gcd from the Tcl fixture, then the wrong starts
fixture:
	$(MAKE) -C $(ROOT)/tests/cases/tcl/gcd WORK=$(WORK) CORES=$(CORES)
	$(MAKE) -f $(HERE)/Makefile WORK=$(WORK) CORES=$(CORES) variants

variants: $(WORK)/rerouted.odb $(WORK)/dont_touch.odb $(WORK)/late_only.sdc

$(WORK)/rerouted.odb: $(BASE)/6_final.odb $(HERE)/gcd/reroute.tcl
	RECLAIM_SPEC_IN=$(BASE)/6_final.odb RECLAIM_SPEC_OUT=$@.tmp RECLAIM_SPEC_THREADS=$(CORES) \
	  openroad -no_splash -exit $(HERE)/gcd/reroute.tcl > $(WORK)/rerouted.log 2>&1
	mv $@.tmp $@

$(WORK)/dont_touch.odb: $(BASE)/6_final.odb $(HERE)/gcd/dont_touch.tcl
	RECLAIM_SPEC_IN=$(BASE)/6_final.odb RECLAIM_SPEC_OUT=$@.tmp \
	  openroad -no_splash -exit $(HERE)/gcd/dont_touch.tcl > $(WORK)/dont_touch.log 2>&1
	mv $@.tmp $@

$(WORK)/late_only.sdc: $(ROOT)/tests/fixtures/gcd/constraint.sdc $(HERE)/sdc/derate_late_only.sdc
	cat $^ > $@

# Tests marked ignored because they need OpenROAD and the fixture
openroad-tests: fixture
	cd $(ROOT)/tool && CARGO_TARGET_DIR=$(ROOT)/build/cargo-tests RECLAIM_SPEC_GCD=$(WORK) \
	  cargo test --release -j $(CORES) --no-fail-fast --test 'spec_*' -- --ignored --test-threads 1

clean:
	rm -rf $(WORK)
