# reclaim

reclaim is a post-route leakage recovery tool for routed and extracted
ASAP7 blocks with SRAMs. It reads the routed database, the Verilog netlist,
one SPEF per corner, the Liberty files of the three Vt flavors and one SDC
per mode. It swaps cells to higher Vt flavors, downsizes drivers and removes
repeaters and hold cells that the block no longer needs, while keeping
setup and hold at the slow and fast corners in both modes. Every change is
written to a replayable change list, implemented on a fresh copy of the
start database, rerouted incrementally, extracted and timed again, and
backed off where the reroute took the slack away. Every candidate that is
not kept is written to a declined list with its reason.

The decisions are made by a Rust program (`tool/`). OpenROAD is the timer,
database, legalizer, router and extractor, driven by the Tcl scripts in
`tcl/`. The datasheet is
[*reclaim: post-route leakage recovery tool*](doc/spec.rst), and the design
review is kept in [*reclaim design review*](doc/design_review.rst).
A block owner new to the tool starts with the
[*reclaim user guide*](doc/user_guide.rst), which runs the reduced block from
a clean clone and then covers preparing a block, its settings and reading
the results.

## Status

Figures below come from the runs recorded in `runs/`, each of which names
its commit and start. reclaim is judged on what signoff finds in a fresh
process. This revision's figures were made between commits 354e64d and
the commit that added this text.

The image pipeline's RTL (the SHORT status rule, a pixel reset that
reaches each clock domain only as a synchronous clear, and stream ports
that close at once when `pix_rst_n` falls), its flow (a second setup
repair after the stock power recovery) and both test blocks' fanout limit
changed after the release run. The three image pipeline starts were built
again by the stock flow from the inputs of the frozen manifests of commit
ae981c3, which are those of 404b0d1 (`runs/2026-12-25-ports-rebuild.md`),
and the entropy coder's from those of 52ae187
(`runs/2026-12-25-starts-rebuild.md`). reclaim has not run on the new
full-size start yet. Every full-size reclaim figure below, of the release
run and of the earlier runs, comes from the earlier image pipeline start,
built from the frozen inputs of commit 410c405 (the release run's build at
5c445dd). Every reduced-block figure comes from the CI records named with
it, and each of those records names the start it ran on.

The release run of `make results` at commit 5c445dd, from a clean clone
with an empty build folder, has made its start and reclaim parts
(`runs/2026-12-25-release-run.md`). It rebuilt the frozen start to the same
netlist and DEF, and reclaim delivered a list of 9,626 lines with exit code
0 in 2 hours 41 minutes. Signoff judged the result in fresh processes at
-44.3% standard-cell leakage at TT (155,610.8 to 86,599.1 nW) with every
bar of the requirements met under the datasheet's rules: setup WNS above
the start's in all four scenes, TNS 0, no hold violation, no new slew or
capacitance pin, 99.0 um2 less cell area, and placement, routing,
equivalence, clocks, timing, drc on 40 windows and lvs passing. Its
whole-die DRC, the replay of its list on a fresh start, its protected-wire
comparison and the stock comparisons have not run yet, so release 1.0 is
not yet recorded (known issue 14). The eleventh run
(`runs/2026-12-24-full-eleventh-run.md`, binary and scripts of 2b978aa)
had given the same passes and a result within 16 nW and 0.3 ps of it. The
fifth run (`runs/2026-12-23-full-fifth-run.md`) delivered under laxer
noise rules, and the sixth to tenth runs did not deliver, each for a cause
that known issues 2 and 21 to 24 now treat; their records in `runs/` hold
the history.

The state of each part is given in the table below.

| Item | State |
|---|---|
| Tool: inputs and their checks, worker pool, protection by role, floors and guards | built, tested |
| Buffer trees by the programme of Lillis, Cheng and Lin | built, runs first; see known issues |
| Hold cells, hold pads, one cell options queue with a resize floor | built, tested |
| Setup pads (endpoints near their bar floor raised by faster swaps) | built, tested (`tool/tests/spec_setup_pad.rs`); at full size 26 endpoint and scene pairs reached their 2.5 ps pad with 9 swaps adding 11.4 nW (`runs/2026-12-24-full-eleventh-run.md`) |
| Verification batches with annotated touched nets | built, tested. The revert loop times touched pins only, doubles its reverts for a repeated miss and blames registers on shared clock nets. The eleventh run's passes took 21.5 minutes (1,292 s) and kept 9,971 lines (`runs/2026-12-24-full-eleventh-run.md`) |
| ECO rounds with held protected wires, DRC check after the route, back-off by kind | built, exercised on gcd, the reduced image pipeline and at full size. A routed list's DRC marker is compared with the start's own check by type, layer, sources and place, so any new marker reverts the edit nearest it, and a rerouted net left without a wire reverts the edits on it (`tool/tests/spec_start_markers.rs`, `spec_opens.rs`). Held clock segments keep their spacing rule by blockages during the route (`runs/2026-12-24-clock-keepout.md`), and the marker repair runs up to `route.repair_passes` passes (`runs/2026-12-24-full-tenth-run.md`) |
| DRT-1231 retried in a fresh session; markers beside held vias repaired in a fresh session, with its own DRT-1231 retry | built. At full size the delivered replay's two repair passes took 41 markers to 0 (`runs/2026-12-24-full-eleventh-run.md`) |
| Final replay beside the no-edit reroute, noise rule, one repair, fall-back, `replay --no-edits` | built, tested against a scripted timer; each scene's WNS and TNS may fall by the size of their own no-edit move and each endpoint by the size of its own (datasheet, section 17.1); the no-edit session runs after the replay's route where memory requires; exercised on gcd, the reduced block and at full size |
| Guards per endpoint, `reclaim noise` | built, tested. At full size the eleventh run's guards came from a no-edit reroute of 54,223 nets by `make noise-start-full` (`runs/2026-12-24-full-eleventh-run.md`) |
| Image pipeline RTL, bench, flow, sign-off configuration | built; the pixel reset reaches each domain as a synchronous clear and closes `s_ready` and `m_valid` at once (bench test `pix_reset_ports`), and a reset-domain check of every test block's RTL runs in CI (`runs/2026-12-25-reset-check.md`, `runs/2026-12-25-ports-rebuild.md`, known issue 26) |
| Reduced image pipeline start (CI) | rebuilt from the inputs of 404b0d1; signoff passes every check but frozen, which the pending list holds; func/SS setup 112.2 ps and 23,347 nW of standard-cell leakage at TT (`runs/2026-12-25-ports-rebuild.md`) |
| Full-size image pipeline start | rebuilt from the inputs of 404b0d1 and frozen; signoff passes 27 checks with no slew, capacitance or fanout pin over its limit, 174,520 nW of standard-cell leakage at TT and func/SS setup 85.7 ps, 5.7 ps above the setup window (known issue 28, `runs/2026-12-25-ports-rebuild.md`). The earlier start, on which every full-size reclaim figure was made, is in `runs/2026-12-21-imgpipe-start.md` and `runs/2026-12-24-start-rebuild.md` |
| Order of Vt flavors | RVT first leaks least on the reduced block (`runs/2026-12-21-vt-order.md`) and at full size, where LVT first leaks 0.5% more and SLVT first 88% more and misses the setup window; the starts stay RVT first (`runs/2026-12-23-vt-order-full.md`) |
| Full-size baseline (stock post-route recovery) | built on the earlier start and judged: -3.4% leakage, 30 ps of setup WNS lost at SS, 489 slew misses (`runs/2026-12-21-imgpipe-start.md`) |
| Full-size reclaim run | The release run at 5c445dd delivered 9,626 lines with exit code 0 in 2 h 41 min; round 1 failed on the same three func/SS endpoints as the eleventh run and on 25 markers, its second repair pass killed for memory, and the back-off and final replay passed (`runs/2026-12-25-release-run.md`). The eleventh run, with setup pads and two repair passes, delivered in 2 h 47 min with exit code 0 (`runs/2026-12-24-full-eleventh-run.md`). The fifth delivered too, and the sixth to tenth did not (known issue 1) |
| Full-size reclaim result judged by signoff | Release run at 5c445dd: -44.3% standard-cell leakage at TT (155,611 to 86,599 nW), setup WNS above the start in all four scenes, TNS 0, no hold violation, the start's own 4 slew pins and no new one, 99.0 um2 less cell area; 25 checks pass and electrical fails on the start's own pins (`runs/2026-12-25-release-run.md`). Eleventh run: -44.4% standard-cell leakage at TT (155,611 to 86,584 nW), setup WNS above the start's in all four scenes (func/SS 49.9 to 51.2 ps) and TNS 0, no hold violation, 1 of the start's own 4 slew pins and no new one, and 99.1 um2 less cell area. Placement, routing, equiv, clocks, timing, drc (40 windows) and lvs pass. The verdict is FAIL on two checks, electrical on the start's own pin (known issue 6) and record for want of a `runs/signoff.csv` row, which the result's sign-off now writes (`runs/2026-12-24-full-eleventh-run.md`). The fifth run's figures are in its record (`runs/2026-12-23-full-fifth-run.md`) |
| Bars at full size | Every bar met on the release run's result at 5c445dd, judged against its own no-edit reroute (`runs/2026-12-25-release-run.md`), whole-die DRC not yet compared. Every bar of the requirements met on the eleventh run's delivered result, judged against its own no-edit reroute (`build/signoff/imgpipe-bars.md`, excerpt in `runs/2026-12-24-full-eleventh-run.md`), and on the fifth's under its laxer noise rule (`runs/2026-12-23-full-fifth-run.md`). In the eleventh run 59 endpoints moved past their guard in the final no-edit reroute, by up to 8.5 ps (`runs/2026-12-24-full-eleventh-run.md`) |
| Whole-die DRC by the flow's deck | built (`make drc-die-full`); all 265 statements finished on the full-size start in 79 minutes, 54,733 markers (known issue 20, `runs/2026-12-24-drc-die.md`). On the eleventh run's result it was stopped after 86 minutes with the latch-up statements unfinished, so no result has been compared with the start (`runs/2026-12-24-full-eleventh-run.md`) |
| User guide | [*reclaim user guide*](doc/user_guide.rst) |
| Entropy coder start | rebuilt with the fanout limit from the inputs of 52ae187 and frozen; signoff passes every check but frozen, which the pending list holds: func/SS setup 67.8 ps (7.1%), 58,439 nW at TT (`runs/2026-12-25-starts-rebuild.md`); baseline judged on the earlier start (`runs/2026-12-23-entropy-start.md`); reclaim not run on it (known issue 17) |
| Image pipeline with a fourth stage | written, benches pass; routed from the inputs of 404b0d1 with its test clock branches balanced after the tree and frozen in `flow/imgpipe4/frozen.sha256`, which CI checks; signoff passes every check but frozen and a removal miss of 0.4 ps at the fast corner, both held by the pending list; test-mode port skew 10.1 ps against 100, func/SS setup 92.2 ps (11.5%), 80,451 cells at synthesis (`runs/2026-12-25-ports-rebuild.md`, known issue 17) |

On the reduced start rebuilt from the inputs of 404b0d1, CI's clean clone
of 7933692 cut standard-cell leakage at TT by 35.1% by the tool's own
figure (32,455.2 to 21,070.8 nW) with every scene's setup WNS above the
start's, and signoff passed its result's timing, placement, routing,
equivalence and frozen checks with no pending row
(`runs/2026-12-25-ci-7933692.md`). On the reduced start of 52ae187, CI of
e8a5a9d cut 47.6% by the tool's figure, and signoff found a new short and
a new fanout pin in its result, whose causes known issue 29 gives
(`runs/2026-12-25-ci-e8a5a9d.md`).
On the earlier reduced start, CI's clean-clone run of commit 3be1843, with
`guard.setup_pad = 2.5`, padded 8 endpoint and scene pairs with 5 faster
swaps (7.2 nW) and cut standard-cell leakage at TT by 51.1% by the tool's
own figure, with every scene's setup WNS above the start's (func/SS 67.9 to
74.7 ps). CI's sign-off part passed the result in a fresh process
(`runs/2026-12-24-ci-3be1843.md`). signoff's power check is not among CI's
checks, so the 51.1% is not signoff's figure. The stock tool's own
post-route recovery on the reduced start of commit 354e64d's flow inputs
cut 3.9% and lost 33 ps of setup WNS at the slow corner
(`runs/2026-12-21-imgpipe-start.md`).

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone. It checks the full-size start's
inputs against `flow/imgpipe/frozen.sha256`, the four-stage block's
against `flow/imgpipe4/frozen.sha256` and the entropy coder's against
`flow/entropy/frozen.sha256`, builds the crate, runs its
unit and specification tests, the tests of the bars table
(`scripts/ci/bars_spec_test.sh`), the Tcl tests on a routed gcd fixture and
a reset-domain check of every test block's RTL (`scripts/rdc_check.py`),
and beside them builds (or takes from the cache under
`/var/cache/alotau-pwr`) the reduced image pipeline through the stock flow
and runs reclaim end to end on it with one round and the final replay.
It then replays the change list on a fresh start and compares the
databases, checks the protected wires, judges the result with signoff in a
fresh process, shows signoff's frozen check failing on a copy of the start
with one port pin moved, and plants the faults of `tests/faults/faults.tsv`. Failing
tests that stay in are listed with their reasons in
`tests/known_misses.tsv`.

Every full-size result is rebuilt from committed files by

    make results

which runs three targets that can each be run alone.
`make results-start` builds the full-size start by the stock flow (`make
start-full`) and judges it with signoff beside measuring each endpoint's
reroute noise on it (`make noise-start-full`, `reclaim noise`). `make
results-reclaim` runs reclaim (`make reclaim-full`), judges its result and
its own no-edit reroute with signoff side by side and prints the bars
(`make bars-full`), runs the flow's KLayout deck on the whole die of the
start and of the result (`make drc-die-full`), replays the list on a fresh
start (`make replay-full`) and compares the protected wires (`make
protected-full`). `make results-compare` builds and judges the stock
baseline (the stock tool's own post-route recovery) and the starts with LVT
and with SLVT named first (`make vt-order-full`). Two stages share the
machine only where their memory peaks fit in it together, because the
full-size ECO sessions and the deck need most of it. Stages are rerun only
when the content of their inputs changes. A sign-off verdict of FAIL stops
`make`, so every failure of a start, baseline or result must stand in
`signoff/pending` with its reason, and `make bars-full` stops on a missed
bar or on a failure that the list does not hold (user guide, section 8.3).

## Commands

The commands are listed in the table below.

| Command | Does |
|---|---|
| `reclaim check SETTINGS` | reads and cross-checks every input and times the start |
| `reclaim run SETTINGS` | the whole job |
| `reclaim replay SETTINGS CHANGES OUT` | applies a change list to a fresh copy of the start |
| `reclaim replay --no-edits SETTINGS CHANGES OUT` | reroutes the same nets with no edit, for the noise |
| `reclaim noise SETTINGS OUT` | reroutes every net that a run may reroute with no edit, for each endpoint's guard |
| `reclaim report FOLDER` | prints the summary of a run |

The settings file is described in section 2 of the datasheet, and
`flow/imgpipe/reclaim.toml` is the one for the full-size image pipeline.

## Test blocks

The image pipeline (`rtl/imgpipe`, datasheet
[*imgpipe: image pipeline block*](doc/imgpipe.rst))
has a pixel, a processing and a register-bus clock domain, three 5x5
convolution stages over twelve fakeram7_256x32 line buffers and a test mode
that runs every register on one test clock. Its flow is in
`flow/imgpipe`, its sign-off configuration in `signoff/`, and its run
records in `runs/`.

The image pipeline with a fourth processing stage (`rtl/imgpipe4`,
[*imgpipe4: image pipeline with four processing stages*](doc/imgpipe4.rst))
is the same RTL with `STAGES = 4`, sixteen line buffers and a register
block of its own with a mux-tree read, built by `flow/imgpipe4`, which
reuses the first block's settings and SDCs and adds a clock-tree hook of
its own. The entropy coder (`rtl/entropy`,
[*entropy: entropy coder block*](doc/entropy.rst)) is an adaptive binary
range coder in three lanes, with a stream and a coding clock crossed by
Gray-pointer FIFOs, built by `flow/entropy`. Both go through the stock flow with
`scripts/block_start.sh`. The entropy coder's start is built and frozen.
The four-stage block's start, routed with a hook that balances the test
clock's branches after the tree (*imgpipe4: image pipeline with four
processing stages*, section 5.1), is built and frozen too, and signoff
passes it but for a removal miss of its own (known issue 17).

## Known issues

Each open item below is listed with its reason.

1. **Full-size run time and memory.** The release run's reclaim delivered
   in 2 hours 41 minutes: passes 22.9 minutes (9,971 lines), round 1 with
   the start's own count 65 minutes and the final replay with its no-edit
   reroute 71 minutes (`runs/2026-12-25-release-run.md`). Most of the time
   is spent in whole-die ECO routes (known issue 4). In round 1 the second
   repair pass reached 28.8 GB beside the start's own no-edit DRC session
   (14.7 GB) and was killed by the kernel for memory, with 44.8 GB in use
   on the 47 GB machine. The round kept its first pass's route, and the
   back-off then took out the lines of its markers. The
   sixth to tenth runs did not deliver, each for a cause that known issues
   2, 21, 22, 23 and 24 now treat, and their records hold the history
   (`runs/2026-12-23-full-sixth-run.md` to
   `runs/2026-12-24-full-tenth-run.md`).
2. **Routing beside held wires.** The detailed router keeps no corner
   spacing and no end-of-line keep-out to the vias of held wires, and it
   cannot move a held wire off a pin that the legalizer put under it. It
   also spaces other nets from held wiring by the layer's own rule rather
   than by the clock tree's double-spacing rule. The session moves cells
   from under held wires to free sites where it can, and blocks the rule's
   spacing beside held rule segments during the route (datasheet, section 7.4, and
   `runs/2026-12-24-clock-keepout.md`). It repairs markers between
   protected and other nets in up to `route.repair_passes` further
   whole-die routes (2 by default). In CI of 88a8e05 the repair ran on
   round 1's 3 markers and on the no-edit reroute's 4, and both repaired
   databases were taken (`runs/2026-12-22-ci-repair.md`).
   In the eleventh run two passes took the final replay from 41 markers to
   0 and its no-edit reroute from 39 to 0, and left round 1 at 24 of 64,
   mostly shorts of cells that legalization put under held wires, which the
   back-off reverted (`runs/2026-12-24-full-eleventh-run.md`). Markers
   between two unprotected nets are not repaired, the repair may reroute
   other unprotected nets that cross its blockages without naming them,
   and the last pass can leave a marker of its own. Tapers at the pins,
   vias and clock nets routed without a rule get no keep-out. With every
   untouched wire held (`route.hold = all`) the markers are not between
   protected nets, so the gcd check of that mode stays a listed miss in
   `tests/known_misses.tsv`. Not holding the wires (`route.hold = none`)
   leaves no marker but changed 16 clock and SRAM-pin wires on the reduced
   list, which the requirements forbid.
3. **DRT-1231 costs a session.** The detailed route of some lists stops
   with no access point on a pin, on the reduced block on the RESETN pin of
   an unchanged register. The session exits with code 3, and reclaim reads
   the pin from the log and runs the session again with its net rerouted
   (`runs/2026-12-22-drt1231-retry.md`). The repair session has a retry of
   its own, and at full size repairs of edited lists in the fourth to
   eighth runs stopped once on one pin and routed past it in the retry,
   which costs 4 to 5 minutes each time. Why the pin loses its access point
   was not traced. The repair runs with the highest
   out-of-memory score so that it, not a round's session, is killed.
4. **ECO route time.** Each incremental detailed route covers the whole
   die in every pass: 12 to 15 minutes on four to six cores for the
   reduced block, and 12 to 30 minutes on twelve threads at full size in
   the third to sixth runs, depending on the load. The repair adds a
   second route (10 to 21 minutes at full size), and a round whose result
   has markers also needs the start's own count from a no-edit session
   (18 to 24 minutes). With guards per endpoint, `reclaim noise` adds one
   reroute of every net per start (44 minutes at full size, cached by the
   content of its inputs).
5. **Own work at full size.** The aim is under 20 minutes of the tool's
   own work a round, and it is not met. In the release run round 1 took
   25.4 minutes of own work (1,521 s, of which the passes took 1,372 s),
   mostly spent waiting on the workers' timing, and the final replay took
   60 s (`runs/2026-12-25-release-run.md`); the eleventh run took 24.2
   minutes (`runs/2026-12-24-full-eleventh-run.md`). Read from that run's
   worker logs, the full timing dump that closes each batch takes about
   515 s of the passes and the touched-pin dumps about 360 s; faster dumps
   with the same rows are not yet in the released tool.
6. **Start's own slew misses drift.** The earlier full-size start had 4
   pins over the 320 ps slew limit at SS, up to 330.7 ps, all on the net
   `u_proc.g_stage[1].u_stage.access_data[29]`, which the stock flow
   repaired against global-route estimates, so its electrical check failed.
   No line touches that net, but the ECO route moves its neighbours, so the
   pins drift by a few ps (333.8 ps on `place7995/A` after the eighth run's
   final replay, `runs/2026-12-23-full-eighth-run.md`). The datasheet lets a
   pin that violated at the start drift by the margin of section 13.2 (16 ps
   here), so this is no new violation. The eleventh run's result keeps 1 of
   the 4 (`runs/2026-12-24-full-eleventh-run.md`). The rebuilt start has no
   pin over the limit (worst 308.1 ps).
7. **Leakage figures of the tool and of signoff differ.** The tool ranks
   by Liberty's state-averaged leakage, and signoff weighs each state by
   the bench's activity, so the tool's total at full size is 36% above
   signoff's. Bars are taken from signoff's table only.
8. **Buffer-tree programme.** The change list inserts and removes buffers
   only, so inverter pairs are kept or swapped but never chosen, and in 2 of
   50 small trees a pair of inverters would leak less than the tree chosen
   (`spec_tree_exhaustive::inverter_pairs_match_exhaustive_search`, listed
   in `tests/known_misses.tsv`). The programme fits the growth of a slew
   along a wire, so it can offer a tree that its stage-by-stage timing then
   declines, and the next one is timed. Each tree spends its sinks' whole
   headroom before the Vt swaps, which save more per ps. The route model
   joins a rebuilt tree's sinks in another order than the router, so on
   the reduced block the estimate was optimistic by up to 18 ps on the
   endpoints of two trees (`runs/2026-12-22-estimate.md`).
9. **Replay holds the session's own protected set.** A run hands its ECO
   sessions the tool's list of protected nets (`protected_nets.txt`), while
   `reclaim replay` lets the ECO session find the clock, SRAM-pin and
   dont_touch nets itself. A clock-network net that the timer reaches but
   that the database does not mark as a clock would be held in the run and
   not in a replay. The fifth run's replay gave the same database by
   canonical dump, so no such net was seen.
10. **Back-off gaps.** The back-off has these gaps:

    - Illegal placement and a moved protected wire fail a round but get no
      nearest-edit back-off.
    - A wire's place is taken as the box of its net's cells.
    - The summary does not name hold-pad endpoints that were declined, and
      the pad on a driver's input net (for a protected endpoint net) is not
      built.
11. **Protected wires under other libraries.** On ASAP7 every Vt sibling
    has the same pins and obstructions, so a swap moves no wire. A library
    whose siblings differ would make a round fail on a moved protected
    wire, and nothing refuses such a swap before it is proposed.
12. **Noise from one sample.** Each scene's WNS and TNS allowance and each
    endpoint's noise come from one no-edit reroute, as the size of its move
    either way (datasheet, section 17.1). The route is repeatable (two
    no-edit replays of one list wrote the same DEF), so repeating the
    reroute gives the same sample, and an edited list's wires move an
    endpoint differently from the no-edit wires of the same nets. On the
    reduced block an input-port endpoint at the scene's WNS moved 0.003 ps
    in the final list's no-edit reroute and 0.107 ps in its replay, which
    fails the replay (known issue 24).
13. **CI time.** The aim is 20 minutes. On the reduced start of 404b0d1
    a clean clone of 7933692 passed every part in 81 minutes beside the
    full-size and four-stage stock flows and two full-size sign-off runs,
    the end-to-end part taking 3,892 s because round 1's repair passes work
    on shorts they cannot remove (known issue 29); an earlier clone, of
    ef7d36f, passed the 1,800 s session time-out that CI's settings then
    set, which is now the tool's default of 3,600 s
    (`runs/2026-12-25-ci-7933692.md`). On the start of 52ae187 CI of e8a5a9d
    passed in 65.8 minutes beside a sign-off run
    (`runs/2026-12-25-ci-e8a5a9d.md`). On the earlier start a clean clone
    of 29ee4ee passed every part in 18.6 minutes beside a signoff run
    (`runs/2026-12-25-ci-29ee4ee.md`) and an idle machine took 20.2 minutes
    at b25997a (`runs/2026-12-23-ci-b25997a.md`). The earlier clean clones
    are recorded in `runs/2026-12-23-ci-2619362.md`,
    `runs/2026-12-23-ci-841e34f.md`, `runs/2026-12-23-ci-d0846f8.md`,
    `runs/2026-12-24-ci-c8e7551.md`, `runs/2026-12-24-ci-9a9d3cb.md`,
    `runs/2026-12-24-ci-3be1843.md` and `runs/2026-12-24-start-rebuild.md`.
14. **Release record.** The release run of `make results` at commit
    5c445dd, from a clean clone with an empty build folder, made
    `results-start` and the reclaim and bars stages of `results-reclaim`
    (`runs/2026-12-25-release-run.md`) on the earlier start. The starts have
    since been rebuilt from mended RTL and constraints, so release 1.0 needs
    the whole of `make results` again on the new start: reclaim, its bars
    (which now stop on a missed bar or an unheld sign-off failure), the
    whole-die DRC of start and result (`make drc-die-full`, about 80 minutes
    each), the replay of the list on a fresh start (`make replay-full`), the
    protected-wire comparison (`make protected-full`) and `make
    results-compare`. The replay and protected-wire targets have never run
    at full size, and the review table's release record is still the fifth
    run's. `make results` runs as three targets, `results-start` (the start,
    its sign-off and its noise, 1 hour 45 minutes on an idle machine),
    `results-reclaim` (about 7 hours) and `results-compare` (the stock
    baseline and both Vt orders). The start, its parasitics, its noise, the
    baseline and each DRC keep a result whose inputs are unchanged, so a
    stopped part is run again from its stage's target.
15. **Vt order at full size.** Judged by signoff at full size, the
    LVT-first start leaks 0.5% more than the frozen RVT-first start (156,438
    against 155,611 nW) and the SLVT-first start 88% more, the latter at
    4.8% setup slack, outside the window (`runs/2026-12-23-vt-order-full.md`).
    The frozen start stays. The margin to LVT first is small, and the
    LVT-first start has none of the frozen start's 4 slew pins, which the
    choice rule does not weigh.
16. **Bench mutants.** Signoff's mutants check passes on the full start
    of 404b0d1 with 27 of 30 mutants caught and 14 of 20 in control logic,
    which is the bar of 70%, and on the reduced start with 29 of 30 and 18
    of 20 (`runs/2026-12-25-ports-rebuild.md`). The survivors are reset and
    constant faults in control registers: a synchronizer or the update
    handshake never reset, `u_rst_proc_link.meta` stuck at 1, a bit of the
    CMD address or of the frame count. A new survivor, `u_sync_pix_link`
    stuck at 1 in the `!pix_clear` term of `m_valid`, is hidden by the link
    reset that now lowers the port too. The bench's pixel-reset tests
    therefore do not catch every fault of the reset synchronizers. The
    entropy coder's start lets three survive, one of them its stream link
    synchronizer stuck out of reset.
17. **Entropy coder and the image pipeline with one more stage.** The
    entropy coder's start was rebuilt with the fanout limit, judged by
    signoff in a fresh process (26 checks pass, frozen held by the pending
    list, func/SS setup 67.8 ps or 7.1% of 0.95 ns, 58,439 nW at TT) and
    frozen in `flow/entropy/frozen.sha256`, which CI checks
    (`runs/2026-12-25-starts-rebuild.md`). Its stock baseline was judged on
    the earlier start only (3.2% saved, func/SS left at 19.6 ps, 387 slew
    misses, `runs/2026-12-23-entropy-start.md`). reclaim has not run on it.
    The four-stage image pipeline synthesizes to 80,451 cells with Yosys's
    Brent-Kung carry network (1.34 times the plan, within signoff's size
    limit). Its start, routed with the hook that balances the test clock's
    branches after the tree and rebuilt from the inputs of 404b0d1, passes
    every sign-off check, clocks included (test-mode port skew 10.1
    ps against 100 ps; func/SS setup 92.2 ps, above the setup window as
    known issue 28 gives for the first block; 268,638 nW at TT), but frozen
    and one removal check: `u_rst_proc_core`'s output reaches
    `u_fifo_in.empty`'s set pin 0.4 ps early at the fast corner, which the
    stock flow's hold repair does not treat. The pending list holds both.
    Its inputs are frozen in `flow/imgpipe4/frozen.sha256`, which CI
    checks, and reclaim has not run on it (`runs/2026-12-24-imgpipe4-map.md`,
    `runs/2026-12-24-imgpipe4-start.md`, `runs/2026-12-25-ports-rebuild.md`).
    The entropy coder's rate rule gives runs of 0xFF as their own case, and
    its bench checks the rule (design review, section 1.1).
18. **Guards and the measured noise.** Each endpoint's guards are the
    larger of the common guards (12 and 5 ps) and its own move in a no-edit
    reroute of every net that a run may reroute (`reclaim noise`,
    `runs/2026-12-23-noise-start.md`). That reroute does not bound each
    endpoint's move in a run's own no-edit reroute: against the fifth
    run's, 169 func/SS endpoint figures moved further than their guard, by
    up to 11.2 ps. The run reports such endpoints (`guards.below_noise`)
    and, as before, runs again only where it fell back, although a repeat
    whenever a guard proves below the noise would be stricter, because a
    final replay that passed was judged with its own measured noise and a
    repeat costs a whole run. With these guards the sixth run's final
    replay cut 43.2% (`runs/2026-12-23-full-sixth-run.md`), against about
    16% estimated for a common guard at the largest noise (design review
    table).
19. **Resize floor.** Resizes that save less than `options.resize_floor`
    (0.1 nW at TT in both settings files) are not offered, because a resize
    reroutes every net of its cell.
20. **Whole-die DRC.** `scripts/drc_die.sh` runs every rule statement of
    the flow's KLayout deck unchanged. The two latch-up statements
    (ACTIVE.LUP.1) and the two rules that reach 1 mm run flat on the whole
    die, and the rest in 10 um tiles with a 1 um border. It matched the
    deck's own hierarchical mode on the reduced start, and on the full-size
    start it finished in 79 minutes with 54,733 markers, all of rules that
    signoff lists as broken by stock blocks and none of ACTIVE.LUP.1. Each
    latch-up process needs a 40 GB address-space limit
    (`runs/2026-12-24-drc-die.md`). On the eleventh run's result it was
    stopped after 86 minutes with the latch-up statements unfinished, so no
    result has been compared with the start on the whole die
    (`runs/2026-12-24-full-eleventh-run.md`). signoff's drc, on 40 of the
    196 windows, passed the fifth and eleventh runs' results.
21. **Repaired replay and its noise.** The one repair of a failed final
    replay is now judged against a no-edit reroute of its own list
    (datasheet, section 17.3), which costs one more ECO session. Three
    weaknesses of the change stay (design review table). The repair still
    excepts setup endpoints accepted under the first reroute, although the
    second judges them. The slew and load margins take the larger of the
    two reroutes, which the delivered `noise.json` does not show. The
    repaired list differs from the final one by a few lines, so its
    reroute may move the same endpoints as the first.
22. **Reroute floor.** No edit reroutes a net in the fan-in cone of a
    setup endpoint that starts within its guard of its bar floor
    (datasheet, section 13.4), because such endpoints cannot be guarded by
    spending and the sixth run's reroutes moved them by up to 4.7 ps. The
    rule covers the nets that the list names. Nets that the ECO session
    reroutes by itself (ripped nets, the DRT-1231 retry, the repair of
    markers), coupling from moved neighbours and the back-off's delay
    buffers can still move them, and are judged by the reroute noise.
23. **Slew of nets laid anew.** Pins of rebuilt trees and of nets that a
    buffer removal joins spend their slew only to the limit / 1.35, and the
    spending margins take the start's measured no-edit slew and load noise
    (datasheet, section 13.2). The cause was one wire-repeater chain in
    each of the fifth to seventh runs, which was extracted 28 to 29% above
    its spliced estimate. In the eighth and eleventh runs no new slew pin
    was found (`runs/2026-12-23-full-eighth-run.md`,
    `runs/2026-12-24-full-eleventh-run.md`). These weaknesses stay (design
    review table):

    - The ratio stands for a rise of load only, so a net whose resistance
      also rises can pass it (`access_data[2]`, +34% R and +25% C in the
      seventh run). The rounds, the back-off and the repair judge such nets
      by the limit alone.
    - One margin, the largest over the scenes (61.8 ps, measured at the
      fast corner), serves every scene, although func/SS measured 49.1 ps.
    - A pin that drifts above its ceiling off every edit's net reverts its
      whole batch, and the batch selector does not see joins made by edits
      chosen earlier in the same batch.
    - The load check has no relative rule (joined loads stay below 64% of
      their limit), and a noise file is not matched to the run's scenes, so
      another block's file would be taken without a message.
24. **Setup misses with nothing in their cone.** An endpoint can fall
    beyond its no-edit move even though its cone holds no edited cell and
    no rerouted net, because the edits' rerouted wires couple to its path,
    or to the clock trunk to whose mean arrival its input delay is
    referenced. In the tenth run `m_data[25]` fell 0.21 ps against a
    no-edit move of 0.015 ps, because the repaired replay delayed the mean
    register clock arrival at test/FF by 0.53 ps, more than its own
    register's clock (`runs/2026-12-24-full-tenth-run.md`). Endpoints less
    than `guard.setup_pad` above their bar floor (2.5 ps for the image
    pipeline) are now raised to it by faster Vt swaps before the first
    route, and no later step spends that margin (datasheet, section 13.5).
    In the eleventh run 26 endpoint and scene pairs were padded with 9
    swaps (11.4 nW), and `m_data[25]` ended 8.7 ps above its start slack
    (`runs/2026-12-24-full-eleventh-run.md`). The pad is a margin taken
    from the falls seen, not a bound. A pad is kept where the timer finds
    it within the floors even when the endpoint gained less than the
    estimate, a pad refused for another endpoint's floor stays closed, and
    no test covers the cap of a pad's gain at its need. A back-off that
    reverts the edits whose nets gained coupling to such a path was written
    and not adopted, and a sound one is not built (design review table).
25. **Load of nets laid anew.** Round 1 of the eleventh run missed three
    func/SS endpoints by up to 2.0 ps that started 15.5 to 21.6 ps above
    their bar floor by the tool's start timing.
    `product[159]` lost 14.7 ps between the passes' timing and the route,
    starting at a launching register's net laid anew by a
    rebuilt tree (5.11 fF extracted against 3.82 fF in the route model).
    Over the nets that round 1 rerouted, the extracted load against the
    model had a median ratio of 1.001 and a 99th percentile of 1.26,
    against 1.042 for the nets it did not reroute. The back-off reverted
    the edits and the final replay passed, but a load margin on nets laid
    anew, like the slew margin of the datasheet's section 13.2, is not built
    (`runs/2026-12-24-full-eleventh-run.md`).
26. **Pixel reset with a stopped clock.** The pixel reset acts as a
    synchronous clear, so the datasheet requires both clocks to run from its
    fall until the clear has ended, and a low time of five cycles of the
    slower clock (*imgpipe: image pipeline block*, section 6). In a review
    of the scheme with throwaway simulations of the RTL, a pixel reset
    during which `proc_clk` stopped let the pixel side take new words that
    the processing side's flush then dropped, and let results from before
    the reset leave after it; with `pix_clk` stopped a word from before the
    reset left after it. A mend of the first case (clearing the processing
    side's running flag at once, and holding `m_valid` low until that side
    is seen running again) was not taken, because the second case has no
    synchronous mend and needs the rule in any case. The least low time that
    passed in those runs was 4.0 ns at the full configuration's clocks,
    against the rule's 12 ns. Those runs were made before `s_ready` and
    `m_valid` came to close at once with `pix_rst_n`, and were not made
    again. The bench's `pix_reset` and `pix_reset_ports` tests cover falls
    at five phases of `pix_clk` with the processing clock the faster, and no
    test covers the least low time, a stopped clock or a pixel reset
    overlapping another reset. The
    reset-domain check (`scripts/rdc_check.py`) is structural and times no
    synchronizer.
27. **Entropy coder's rate at a block start.** The rate rule's bound of 5
    stream cycles on the fall of `s_ready` about 14 bytes into a block, and
    its condition that no stretch of bytes codes to more than 5 bytes beyond
    its length (*entropy: entropy coder block*, section 8.4), come from
    Verilator runs of the RTL outside the bench (about 378,000 block starts
    of the rule's classes, with the longest flush tails forced), not from a
    derivation. With the output side full when a flush starts, falls of up
    to 14 cycles were seen, growing with the bytes still pending in a lane.
    The bench's rate run does not check the 5-cycle bound.
28. **Full-size start outside its setup window.** The requirements ask
    the start to close with worst setup slack at the slow corner within 5
    to 10% of the period (40 to 80 ps at the 0.8 ns processing period). Two
    builds have missed it, one on either side. The start of 52ae187 ended
    func/SS at 39.0 ps: repair at global route stopped at 53.5 ps, the stock
    power recovery, which takes no setup margin, left 26.9 ps, and the
    route added 12.1 ps (`runs/2026-12-25-starts-rebuild.md`). The present
    start repairs setup again after the power recovery (`grt_post.tcl`),
    towards the same 80 ps margin: it reached 68.1 ps on global-route
    estimates, the route added 17.6 ps, and it ends at 85.7 ps, 10.7% of
    the period and 5.7 ps above the window
    (`runs/2026-12-25-ports-rebuild.md`). The third build should give the
    second repair a margin of its own near 55 ps. It takes three hours of
    the machine and was not made, and the start stays frozen as built.
29. **M2 pins beside held clock wires.** On the reduced start of 404b0d1,
    round 1 resizes XOR2x2 cells to XOR2x1, whose signal pin is on M2, under
    held `proc_clock` leaf wires on M2. The ECO route then leaves three
    shorts that two repair passes cannot remove, and 11 more resizes lose
    their pin access beside held wires. The back-off takes all 14 back and
    the final replay passes, but the two futile repair passes make round 1
    take 43 minutes on a loaded machine (`runs/2026-12-25-ci-7933692.md`).
    Nothing refuses such a resize before it is routed. The result of
    e8a5a9d on the earlier reduced start had two sign-off misses that the
    tool passed: a short that a count of markers let through, and a fanout
    pin one load past its limit, whose row of the timer's check the worker
    did not read, since OpenSTA prints a slack of -1 as blanks
    (`runs/2026-12-25-ci-e8a5a9d.md`). Markers are now compared by type,
    layer, sources and place (datasheet, section 7.4), the worker reads
    such a row from its pin and limit (section 5.2), and the result of
    7933692 passed signoff with no pending row.
30. **Buffer trees and the fanout limit.** The buffer-tree programme checks
    each solution's load and slew but not the number of pins a buffer or
    the driver drives, so it can propose a tree with a driver over its
    fanout limit. The verification batch then finds the pin over its
    ceiling and reverts the tree, and a declined tree is not solved again
    (datasheet, section 14.1), so its saving is lost.
