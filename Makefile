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

# A start, baseline or result must end PASS or OPEN, every failure held in
# signoff/pending with its reason. FAIL (exit 1) and ERROR (exit 2) stop make.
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
# Entropy coder: stock flow, sign-off and baseline
# ============================================================================

ENTROPY_RUN = build/entropy/full/results/asap7/entropy

.PHONY: start-entropy signoff-start-entropy baseline-entropy signoff-baseline-entropy
.PHONY: freeze-entropy check-frozen-entropy

start-entropy:
	scripts/block_start.sh flow/entropy/config.mk designs/entropy.json

signoff-start-entropy: start-entropy
	signoff run signoff/entropy.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/entropy-start

baseline-entropy: start-entropy
	scripts/baseline.sh entropy
	$(MAKE) signoff-baseline-entropy

signoff-baseline-entropy:
	signoff run signoff/entropy.toml --only timing,power,placement,routing,equiv,frozen -j $(SIGNOFF_CORES) \
	  -D stage=baseline -D run=$(ENTROPY_RUN)/baseline --out $(SIGNOFF_OUT)/entropy-baseline

freeze-entropy:
	scripts/frozen.sh write entropy

check-frozen-entropy:
	scripts/frozen.sh check entropy

# ============================================================================
# Four-stage image pipeline: stock flow and sign-off
# ============================================================================

.PHONY: start-imgpipe4 signoff-start-imgpipe4 freeze-imgpipe4 check-frozen-imgpipe4

start-imgpipe4:
	scripts/block_start.sh flow/imgpipe4/config.mk designs/imgpipe4.json

signoff-start-imgpipe4: start-imgpipe4
	signoff run signoff/imgpipe4.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/imgpipe4-start

freeze-imgpipe4:
	scripts/frozen.sh write imgpipe4

check-frozen-imgpipe4:
	scripts/frozen.sh check imgpipe4

# ============================================================================
# Image pipeline: reclaim at full size
# ============================================================================

FULL_SPEF     = build/imgpipe/full/spef
FULL_RECLAIM  = build/imgpipe/reclaim
FULL_SETTINGS = flow/imgpipe/reclaim.toml
RECLAIM_BIN   = build/cargo-release/release/reclaim

.PHONY: reclaim-build spef-full noise-start-full reclaim-full result-full signoff-result-full
.PHONY: noise-result-full signoff-noise-full bars-full drc-die-start-full drc-die-full
.PHONY: replay-full protected-full results results-start results-reclaim results-compare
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

# Each endpoint's guard comes from a no-edit reroute of every net that a run
# may reroute. It is measured again only when the start, its parasitics,
# the settings or the ECO scripts change.
NOISE_START = build/imgpipe/noise-start

noise-start-full: reclaim-build spef-full
	key=$$(cat $(FULL_RUN)/6_final.odb $(FULL_SPEF)/slow.spef $(FULL_SPEF)/fast.spef \
	  $(FULL_SETTINGS) tcl/*.tcl | sha256sum | cut -c1-64); \
	if [ "$$(cat $(NOISE_START).sha256 2>/dev/null)" != "$$key" ]; then \
	  rm -rf $(NOISE_START) $(NOISE_START).sha256; \
	  $(RECLAIM_BIN) noise $(FULL_SETTINGS) $(NOISE_START) && echo $$key > $(NOISE_START).sha256; \
	fi

# The run folder is a derived result, so every run starts it afresh.
reclaim-full: reclaim-build spef-full noise-start-full
	rm -rf $(FULL_RECLAIM)
	$(RECLAIM_BIN) run $(FULL_SETTINGS)
	$(RECLAIM_BIN) report $(FULL_RECLAIM)

result-full:
	scripts/result.sh full $(FULL_RECLAIM)

# The result's main figures are written to runs/signoff.csv (--record), for
# its record check and for the commit that lands them.
signoff-result-full: result-full
	signoff run signoff/imgpipe.toml -j $(SIGNOFF_CORES) -D stage=reclaim --record \
	  -D run=build/imgpipe/full/results/asap7/imgpipe/reclaim --out $(SIGNOFF_OUT)/imgpipe-reclaim

# The run's own no-edit reroute of its final list, judged by signoff for the
# setup allowance of the bars
noise-result-full:
	scripts/result.sh full $(FULL_RECLAIM)/noise/eco noise

signoff-noise-full: noise-result-full
	signoff run signoff/imgpipe.toml --only timing -j $(SIGNOFF_CORES) -D stage=noise \
	  -D run=build/imgpipe/full/results/asap7/imgpipe/noise --out $(SIGNOFF_OUT)/imgpipe-noise

# The table is written whole before it is shown, so that bars.py's exit
# status, non-zero on a missed bar or an unheld sign-off failure, stops make.
bars-full: signoff-result-full signoff-noise-full
	scripts/bars.py $(SIGNOFF_OUT)/imgpipe-start $(SIGNOFF_OUT)/imgpipe-reclaim $(SIGNOFF_OUT)/imgpipe-noise \
	  > $(SIGNOFF_OUT)/imgpipe-bars.md; \
	status=$$?; cat $(SIGNOFF_OUT)/imgpipe-bars.md; exit $$status

# The flow's KLayout deck on the whole die of the start and of the result;
# signoff's drc covers sampled windows only. A folder whose GDS, deck and
# scripts are unchanged is kept.
drc-die-start-full: start-full
	scripts/drc_die.sh $(FULL_RUN)/6_final.gds build/imgpipe/drc-die/start

drc-die-full: drc-die-start-full result-full
	scripts/drc_die.sh build/imgpipe/full/results/asap7/imgpipe/reclaim/6_final.gds build/imgpipe/drc-die/reclaim
	scripts/drc_compare.py build/imgpipe/drc-die/start build/imgpipe/drc-die/reclaim | tee build/imgpipe/drc-die/compare.md

# The delivered list replayed on a fresh start and compared by canonical
# dump, and the result's protected wires against the start's
FULL_REPLAY = build/imgpipe/replay

replay-full:
	REPLAY_RUN=$(FULL_RECLAIM) REPLAY_OUT=$(FULL_REPLAY) CI_SETTINGS=$(FULL_SETTINGS) \
	  RECLAIM=$(RECLAIM_BIN) scripts/ci/replay.sh

protected-full:
	PROTECTED_RUN=$(FULL_RECLAIM) PROTECTED_START=$(FULL_RUN)/6_final.odb \
	  PROTECTED_REPLAY=$(FULL_REPLAY) PROTECTED_OUT=build/imgpipe scripts/ci/protected.sh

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

# Full-size start with LVT and with SLVT named first, judged like the start
.PHONY: vt-order-full
vt-order-full:
	scripts/vt_order.sh "LVT RVT SLVT" full & scripts/vt_order.sh "SLVT RVT LVT" full & wait
	for first in LVT SLVT; do \
	  signoff run signoff/imgpipe.toml --only timing,power,placement,routing,electrical -j $(SIGNOFF_CORES) \
	    -D run=$(abspath build/imgpipe/vt-$$first-full/results/asap7/imgpipe/base) \
	    -D start=$(abspath build/imgpipe/vt-$$first-full/results/asap7/imgpipe/base) -D stage=vt-$$first \
	    --out $(SIGNOFF_OUT)/imgpipe-vt-$$first || exit 1; \
	done

# Every full-size result from committed files, in three parts: the start
# and what is judged on it alone (about 2 hours), reclaim and every bar of
# its result (about 7 hours, of which the two whole-die DRC runs take 3),
# then the stock comparisons. Two stages share the machine only where their
# peaks fit in its memory together (about 10 GB for sign-off timing, 18 GB
# for a full-size ECO session, 22 GB for a whole-die DRC run, 37 GB for a
# reclaim run). The start, its parasitics, its noise, the baseline and each
# whole-die DRC keep a result whose inputs are unchanged; reclaim, its
# result, the replay and every sign-off run start afresh. A part that
# stopped is therefore run again from its stage's target.
results: results-start results-reclaim results-compare

results-start:
	$(MAKE) start-full
	$(MAKE) -j 2 signoff-start-full noise-start-full

results-reclaim:
	$(MAKE) reclaim-full
	$(MAKE) -j 2 bars-full
	$(MAKE) drc-die-full
	$(MAKE) replay-full
	$(MAKE) protected-full

results-compare:
	$(MAKE) baseline-full
	$(MAKE) vt-order
	$(MAKE) vt-order-full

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
CI_PARTS       = frozen unit tcl rtl start e2e replay protected signoff faults
RECLAIM        = $(CI_TARGET)/release/reclaim
CARGO          = CARGO_TARGET_DIR=$(CI_TARGET) cargo
CARGO_FLAGS    = --release --locked --manifest-path tool/Cargo.toml -j $(CI_CORES)

export CI_CORES CI_FLOW_CORES CI_CACHE CI_TARGET CI_SETTINGS CI_SIGNOFF RECLAIM

.PHONY: ci ci-frozen ci-build ci-unit ci-tcl ci-rtl ci-start ci-check ci-e2e ci-replay ci-protected
.PHONY: ci-signoff ci-signoff-sdc ci-faults faults

ci:
	scripts/ci/parts.sh $(CI_PARTS)

ci-build:
	$(CARGO) build $(CARGO_FLAGS)

# Each start's inputs against its frozen manifest
ci-frozen:
	status=0; \
	scripts/frozen.sh check || status=1; \
	scripts/frozen.sh check entropy || status=1; \
	scripts/frozen.sh check imgpipe4 || status=1; \
	exit $$status

# Unit and specification tests of the crate, OpenROAD ones included
ci-unit:
	scripts/ci/unit.sh

# Tcl tests on the routed gcd fixture, side by side
ci-tcl:
	scripts/ci/cached_gcd.sh
	scripts/ci/tcl_tests.sh

# Reset-domain crossings of every test block's RTL
ci-rtl:
	scripts/ci/rdc.sh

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
	scripts/ci/frozen_pin.sh

ci-signoff-sdc: ci-start
	CI_SIGNOFF=sdc scripts/ci/signoff.sh start

# Planted faults
ci-faults faults:
	tests/faults/run.sh
