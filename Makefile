# ----------------------------------------------------------------------------
# Makefile : project build, flow and sign-off targets
# ----------------------------------------------------------------------------

.PHONY: all
all:

# ============================================================================
# Image pipeline: stock flow, sign-off and baseline
# ============================================================================

# Cores: the full-size flow takes 10 and the reduced one 3 (start.sh), and
# sign-off takes what is left.
SIGNOFF_CORES ?= 2
SIGNOFF_OUT    = build/signoff
FULL_RUN       = build/imgpipe/full/results/asap7/imgpipe/base

.PHONY: start-ci start-full signoff-start-ci signoff-start-full
.PHONY: baseline-full signoff-baseline-full freeze-imgpipe check-frozen-imgpipe

start-ci:
	scripts/start.sh ci

start-full:
	scripts/start.sh full

signoff-start-ci: start-ci
	signoff run signoff/imgpipe_ci.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/imgpipe_ci-start

signoff-start-full: start-full
	signoff run signoff/imgpipe.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/imgpipe-start

baseline-full: start-full
	scripts/baseline.sh full
	$(MAKE) signoff-baseline-full

signoff-baseline-full:
	signoff run signoff/imgpipe.toml -j $(SIGNOFF_CORES) -D stage=baseline -D run=build/imgpipe/full/results/asap7/imgpipe/baseline \
	  --out $(SIGNOFF_OUT)/imgpipe-baseline

freeze-imgpipe:
	scripts/frozen.sh write

check-frozen-imgpipe:
	scripts/frozen.sh check

# ============================================================================
# Image pipeline: reclaim at full size
# ============================================================================

FULL_SPEF     = build/imgpipe/full/spef
FULL_RECLAIM  = build/imgpipe/reclaim
FULL_SETTINGS = flow/imgpipe/reclaim.toml
RECLAIM_BIN   = build/cargo-release/release/reclaim

.PHONY: reclaim-build spef-full reclaim-full noise-full result-full signoff-result-full results
.PHONY: estimate

reclaim-build:
	CARGO_TARGET_DIR=$(abspath build/cargo-release) cargo build --release --locked \
	  --manifest-path tool/Cargo.toml

# Parasitics are extracted again only when the start database's content changes.
spef-full: start-full
	mkdir -p $(FULL_SPEF)
	key=$$(cat $(FULL_RUN)/6_final.odb scripts/ci/extract.tcl | sha256sum | cut -c1-64); \
	if [ "$$(cat $(FULL_SPEF)/inputs.sha256 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(FULL_SPEF)/inputs.sha256; \
	  RECLAIM_ODB=$(FULL_RUN)/6_final.odb RECLAIM_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    RECLAIM_OUT=$(FULL_SPEF) openroad -no_splash -exit scripts/ci/extract.tcl > $(FULL_SPEF)/extract.log 2>&1 \
	    && echo $$key > $(FULL_SPEF)/inputs.sha256; \
	fi

# The run folder is a derived result, so every run starts it afresh.
reclaim-full: reclaim-build spef-full
	rm -rf $(FULL_RECLAIM)
	$(RECLAIM_BIN) run $(FULL_SETTINGS)
	$(RECLAIM_BIN) report $(FULL_RECLAIM)

noise-full: reclaim-build
	rm -rf $(FULL_RECLAIM)-noise
	$(RECLAIM_BIN) replay --no-edits $(FULL_SETTINGS) $(FULL_RECLAIM)/changes.tsv $(FULL_RECLAIM)-noise

result-full:
	scripts/result.sh full $(FULL_RECLAIM)

signoff-result-full: result-full
	signoff run signoff/imgpipe.toml -j $(SIGNOFF_CORES) -D run=build/imgpipe/full/results/asap7/imgpipe/reclaim \
	  --out $(SIGNOFF_OUT)/imgpipe-reclaim

# The passes' last estimate against round 1's extracted timing
ESTIMATE_RUN ?= $(FULL_RECLAIM)

estimate:
	scripts/estimate_compare.py $(ESTIMATE_RUN)

# Reduced start with LVT and with SLVT named first, judged like the start
.PHONY: vt-order
vt-order:
	scripts/vt_order.sh "LVT RVT SLVT" & scripts/vt_order.sh "SLVT RVT LVT" & wait
	for first in LVT SLVT; do \
	  signoff run signoff/imgpipe_ci.toml --only timing,power,placement,routing -j $(SIGNOFF_CORES) \
	    -D run=$(abspath build/imgpipe/vt-$$first/results/asap7/imgpipe_ci/base) \
	    -D start=$(abspath build/imgpipe/vt-$$first/results/asap7/imgpipe_ci/base) -D stage=vt-$$first \
	    --out $(SIGNOFF_OUT)/imgpipe_ci-vt-$$first || exit 1; \
	done

# Every full-size result from committed files, and the Vt-order comparison
results: signoff-start-full baseline-full reclaim-full signoff-result-full noise-full vt-order

# ============================================================================
# Tests and CI
# ============================================================================

# Cores: 3 for every part, 4 for the stock flow of a cache miss.
CI_CORES      ?= 3
CI_FLOW_CORES ?= 4
CI_CACHE      ?= /var/cache/alotau-pwr
CI_BUILD       = build/ci
CI_TARGET     ?= $(abspath $(CI_BUILD)/target)
CI_SETTINGS    = tests/cases/imgpipe_ci.toml
CI_SIGNOFF     = timing,placement,routing,equiv,frozen
CI_PARTS       = frozen unit tcl start e2e replay protected signoff faults
RECLAIM        = $(CI_TARGET)/release/reclaim
CARGO          = CARGO_TARGET_DIR=$(CI_TARGET) cargo
CARGO_FLAGS    = --release --locked --manifest-path tool/Cargo.toml -j $(CI_CORES)

export CI_CORES CI_FLOW_CORES CI_CACHE CI_TARGET CI_SETTINGS CI_SIGNOFF RECLAIM

.PHONY: ci ci-frozen ci-build ci-unit ci-tcl ci-start ci-check ci-e2e ci-replay ci-protected
.PHONY: ci-signoff ci-signoff-sdc ci-faults faults

ci:
	scripts/ci/parts.sh $(CI_PARTS)

ci-build:
	$(CARGO) build $(CARGO_FLAGS)

# The start's inputs against the frozen manifest
ci-frozen:
	scripts/frozen.sh check

# Unit and specification tests of the crate, OpenROAD ones included
ci-unit:
	scripts/ci/unit.sh

# Tcl tests on the routed gcd fixture
ci-tcl:
	scripts/ci/cached_gcd.sh
	export RECLAIM_FIXTURE=$(abspath $(CI_BUILD)/gcd); status=0; \
	RECLAIM_TEST_OUT=$(abspath $(CI_BUILD)/tcl/eco) tclsh tests/cases/tcl/eco_gcd.tcl || status=1; \
	RECLAIM_TEST_OUT=$(abspath $(CI_BUILD)/tcl/worker) tclsh tests/cases/tcl/worker_gcd.tcl || status=1; \
	exit $$status

# Reduced start, from the cache or the stock flow
ci-start:
	scripts/ci/cached_start.sh

ci-check: ci-build ci-start
	$(RECLAIM) check $(CI_SETTINGS)

# One round and the final replay
ci-e2e: ci-build ci-start
	scripts/ci/e2e.sh

ci-replay: ci-build
	scripts/ci/replay.sh

ci-protected:
	scripts/ci/protected.sh

# Sign-off of the result in a fresh process
ci-signoff:
	scripts/ci/signoff.sh result

ci-signoff-sdc: ci-start
	CI_SIGNOFF=sdc scripts/ci/signoff.sh start

# Planted faults
ci-faults faults:
	tests/faults/run.sh
