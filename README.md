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
`tcl/`. The datasheet is [doc/spec.rst](doc/spec.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).
A block owner new to the tool starts with the user guide,
[doc/user_guide.rst](doc/user_guide.rst), which runs the reduced block from
a clean clone and then covers preparing a block, its settings and reading
the results.

## Status

Figures below come from the runs recorded in `runs/`, each of which names
its commit and start. reclaim is judged on what signoff finds in a fresh
process. This revision's figures were made between commits 354e64d and
the commit that added this text. The delivered full-size result is the
eleventh run's (`runs/2026-12-24-full-eleventh-run.md`, binary and scripts
of commit 2b978aa), the first with setup pads: signoff judged it at -44.4%
standard-cell leakage at TT (155,610.8 to 86,583.6 nW) with every bar of
the requirements met under the datasheet's rules, the setup WNS of all
four scenes above the start's, no hold violation, no new slew or
capacitance pin, 99.1 um2 less cell area and placement, routing and
equivalence passing. Its whole-die DRC, its replay on a fresh start and its
protected-wire comparison were not run, and it is not a release run from a
clean checkout (known issue 14). The fifth run's result
(`runs/2026-12-23-full-fifth-run.md`, commit 1dc4e2d) was delivered under
laxer noise rules. The sixth run (`runs/2026-12-23-full-sixth-run.md`,
commit 46318b3), with guards per endpoint and the final judgement by each
scene's own no-edit move, reached -43.2% in its final replay but did not
deliver. The seventh (`runs/2026-12-23-full-seventh-run.md`, commit
23fb407), with the reroute floor and the repaired list's own no-edit
reroute, kept every test/SS register-read endpoint above the start, but
its final replay failed on four new slew pins and two markers, and it was
stopped before its no-edit reroute and repair could end. The eighth
(`runs/2026-12-23-full-eighth-run.md`, commit 2abefd6), with the slew
ceiling of nets laid anew, had no new slew pin; signoff judged its final
replay at -44.0% with one new marker and test/FF WNS 1.0 ps beyond its
no-edit move, and its repair was killed for memory, so it did not deliver
either. On a new machine the start was rebuilt from its frozen inputs
with the same signoff figures to the last digit
(`runs/2026-12-24-start-rebuild.md`). The ninth run (commit e703d92) was
stopped after round 1, where `m_data[25]` fell 2.2 ps again
(`runs/2026-12-24-full-ninth-run.md`), because its cause had been found:
the ECO route let rerouted nets take the track beside clock trunks that the
clock tree's spacing rule kept free. With the keep-out that fixes it, no
clock net gains 0.5 fF in a no-edit reroute of every net, against 3.2 fF
before (`runs/2026-12-24-clock-keepout.md`). The tenth run (commit 63d516f),
the first with the keep-out, did not deliver either
(`runs/2026-12-24-full-tenth-run.md`): its final replay and its repaired
replay kept one corner-spacing marker that the marker repair had made by
rerouting a net onto another held clock wire, and the repaired replay's
`m_data[25]` fell 0.21 ps against a no-edit move of 0.015 ps. The marker
repair now runs in passes; a second pass on that database left no marker,
and signoff judged the result at -44.0% with every bar met but func/SS setup
WNS, which the run's own repair backs off. The tenth run's `m_data[25]`
fell because the replay delayed the clock tree's mean arrival, to which its
input delay is referenced, more than its own register's clock. Endpoints
near their bar floor are now padded by faster swaps before the first route
(datasheet, section 13.5), and the eleventh run, with the pads and the
repair passes, delivered: its final replay passed the tool's checks with
every scene's WNS above the start's and 0 markers after two repair passes.

| Item | State |
|---|---|
| Tool: inputs and their checks, worker pool, protection by role, floors and guards | built, tested |
| Buffer trees by the programme of Lillis, Cheng and Lin | built, runs first; see known issues |
| Hold cells, hold pads, one cell options queue with a resize floor | built, tested |
| Setup pads (endpoints near their bar floor raised by faster swaps) | built, tested (`tool/tests/spec_setup_pad.rs`); at full size 26 endpoint and scene pairs reached their 2.5 ps pad with 9 swaps adding 11.4 nW (`runs/2026-12-24-full-eleventh-run.md`) |
| Verification batches with annotated touched nets | built, tested; the revert loop times touched pins only, doubles its reverts for a repeated miss and blames registers on shared clock nets; the sixth run's passes took 44.5 minutes on a loaded machine and kept 10,355 lines (`runs/2026-12-23-full-sixth-run.md`) |
| ECO rounds with held protected wires, DRC check after the route, back-off by kind | built; exercised on gcd and the reduced image pipeline; held clock segments keep their spacing rule by blockages during the route (`runs/2026-12-24-clock-keepout.md`); the marker repair runs up to `route.repair_passes` passes (`runs/2026-12-24-full-tenth-run.md`) |
| DRT-1231 retried in a fresh session; markers beside held vias repaired in a fresh session, with its own DRT-1231 retry | built; at full size the delivered replay's repair took 42 markers to 0 after one retry (`runs/2026-12-23-full-fifth-run.md`) |
| Final replay beside the no-edit reroute, noise rule, one repair, fall-back, `replay --no-edits` | built, tested against a scripted timer; each scene's WNS and TNS may fall by the size of their own no-edit move and each endpoint by the size of its own (datasheet, section 17.1); the no-edit session runs after the replay's route where memory requires; exercised on gcd, the reduced block and at full size |
| Guards per endpoint, `reclaim noise` | built, tested; at full size from a no-edit reroute of 54,223 nets (`runs/2026-12-23-noise-start.md`) |
| Image pipeline RTL, bench, flow, sign-off configuration | built |
| Reduced image pipeline start (CI) | built, signoff PASS; reclaim's result of commit eb5d4a6 passes signoff's ECO checks (`runs/2026-12-22-ci-eb5d4a6.md`) |
| Full-size image pipeline start | built and frozen (`runs/2026-12-21-imgpipe-start.md`); signoff passes all but electrical (4 slew pins of its own); rebuilt on a new machine in 60 minutes on ten cores with the same signoff figures (`runs/2026-12-24-start-rebuild.md`) |
| Order of Vt flavors | RVT first leaks least on the reduced block (`runs/2026-12-21-vt-order.md`) and at full size, where LVT first leaks 0.5% more and SLVT first 88% more and misses the setup window; the frozen start stays (`runs/2026-12-23-vt-order-full.md`) |
| Full-size baseline (stock post-route recovery) | built on the frozen start and judged: -3.4% leakage, 30 ps of setup WNS lost at SS, 489 slew misses (`runs/2026-12-21-imgpipe-start.md`) |
| Full-size reclaim run | eleventh run, with setup pads and two repair passes, delivered in 2 h 47 min with exit code 0 (`runs/2026-12-24-full-eleventh-run.md`); fifth run delivered in 2 h 44 min with exit code 0 (`runs/2026-12-23-full-fifth-run.md`); the tenth, with the clock keep-out, fell back on one marker made by the repair and a 0.21 ps test/FF miss with nothing in its cone, and was stopped (`runs/2026-12-24-full-tenth-run.md`); the eighth, with the slew ceiling of nets laid anew, had no new slew pin in round 1 or its final replay, failed that replay on one marker and one test/FF endpoint, and was stopped after its repair's marker session was killed for memory (`runs/2026-12-23-full-eighth-run.md`); the seventh, with the reroute floor, failed its final replay on 4 slew pins of one repeater chain and 2 markers and was stopped before its repair (`runs/2026-12-23-full-seventh-run.md`); the sixth, with guards per endpoint, failed its final replay on 2 slew pins and 2 markers, and its repaired replay on 12 register-read endpoints that the reroute moved 0.2 to 0.7 ps beyond their measured noise; stopped in its rerun (`runs/2026-12-23-full-sixth-run.md`) |
| Full-size reclaim result judged by signoff | eleventh run: -44.4% standard-cell leakage at TT (155,611 to 86,584 nW), setup WNS above the start's in all four scenes (func/SS 49.9 to 51.2 ps), TNS 0, no hold violation, 1 of the start's own 4 slew pins and no new one, 99.1 um2 less cell area, placement, routing, equiv, clocks, timing, drc (40 windows) and lvs pass; signoff's record check fails for want of a `runs/signoff.csv` row and its electrical check on the start's own pin (`runs/2026-12-24-full-eleventh-run.md`). Fifth run: -29.7% standard-cell leakage at TT (155,611 to 109,336 nW), setup WNS and TNS kept in all four scenes (func/FF 0.4 ps lower, within the 22.8 ps noise), no hold violation, 115.2 um2 less cell area, the start's own 4 slew pins only, placement, routing, equiv, slack, clocks, constraints, drc (40 windows) and lvs pass; protected wires equal the start's; a replay of the list on a fresh start gives the same database by canonical dump |
| Bars at full size | every bar of the requirements met on the eleventh run's delivered result, judged against its own no-edit reroute (`build/signoff/imgpipe-bars.md`, excerpt in the run's record), with 59 endpoints whose no-edit move passed their guard by up to 8.5 ps; met on the fifth run's delivered result, with guards below its measured noise; the eighth run's final replay, judged by signoff against its own no-edit reroute, cut 44.0% with no new slew pin and met every bar but routing (1 corner-spacing marker) and test/FF setup WNS (1.5 ps lower against a 0.5 ps no-edit move); the sixth run's final replay cut 43.2% with every endpoint's guard no smaller than its noise in the reroute of every net, but missed the electrical and routing bars before its repair |
| Whole-die DRC by the flow's deck | built (`make drc-die-full`); all 265 statements finished on the full-size start in 79 minutes, 54,733 markers (known issue 20, `runs/2026-12-24-drc-die.md`); no result run through it |
| User guide | [doc/user_guide.rst](doc/user_guide.rst) |
| Entropy coder start | routed, signoff PASS, frozen; baseline judged (`runs/2026-12-23-entropy-start.md`); reclaim not run on it (known issue 17) |
| Image pipeline with a fourth stage | written, benches pass; register read rebuilt, adders mapped to 79,501 cells; start routed, fails test-mode port skew, not frozen (known issue 17) |

On the reduced image pipeline start of commit 354e64d's flow inputs
(17,633 instances at 800 ps), a run with one round, the ECO session of
commit 194ad24 and an earlier build of the crate cut standard-cell leakage
at TT by 49.3% by signoff's own per-instance table, with setup WNS and TNS
and worst hold in all four scenes no worse than the start's beyond the
measured reroute noise, no slew or capacitance miss, 1.4 um2 less cell
area, legal placement and proved equivalence, but 3 corner-spacing
markers beside held clock vias (`runs/2026-12-21-eco-route.md`). The stock
tool's own post-route recovery on the same start cut 3.9% and lost 33 ps
of setup WNS at the slow corner.

On the reduced start of the present flow inputs, CI's clean-clone run of
commit eb5d4a6 kept 1,245 lines and cut standard-cell leakage at TT by
49.5% by the tool's own figure (28,862 to 14,590 nW), with 6.6 um2 less
cell area, setup WNS and TNS and worst hold in all four scenes no worse
than the start's, and no slew or capacitance miss. The no-edit reroute
measured 10.3 ps of setup noise, inside CI's 12 ps guard. Signoff in a
fresh process passed placement, routing, equivalence, timing, electrical
and constraint checks on that result; the run failed only on a pending
routing row that nothing failed under any more, which commit 4706744
removes (`runs/2026-12-22-ci-eb5d4a6.md`). signoff's power check is not
among CI's checks, so the 49.5% is not signoff's figure.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone. It checks the full-size start's
inputs against `flow/imgpipe/frozen.sha256` and the entropy coder's
against `flow/entropy/frozen.sha256`, builds the crate, runs its
unit and specification tests and the Tcl tests on a routed gcd fixture,
and beside them builds (or takes from the cache under
`/var/cache/alotau-pwr`) the reduced image pipeline through the stock flow
and runs reclaim end to end on it with one round and the final replay.
It then replays the change list on a fresh start and compares the
databases, checks the protected wires, judges the result with signoff in a
fresh process, and plants the faults of `tests/faults/faults.tsv`. Failing
tests that stay in are listed with their reasons in
`tests/known_misses.tsv`.

Every full-size result is rebuilt from committed files by

    make results

which runs the stock flow on the full-size image pipeline (`make
start-full`), judges the start with signoff beside measuring each
endpoint's reroute noise on it (`make noise-start-full`, `reclaim noise`),
runs reclaim (`make reclaim-full`), judges its result and its own no-edit
reroute with signoff side by side and prints the bars (`make bars-full`),
builds and judges the baseline (the stock tool's own post-route recovery),
runs the flow's KLayout deck on the whole die of the start and of the
result (`make drc-die-full`), and builds the start with LVT and with SLVT
named first for the Vt-order comparison (`make vt-order-full`). Every
other stage has the machine to itself, because the full-size ECO sessions
and the deck need most of its memory. Stages are rerun only when the
content of their inputs changes.

## Commands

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

The image pipeline (`rtl/imgpipe`, datasheet [doc/imgpipe.rst](doc/imgpipe.rst))
has a pixel, a processing and a register-bus clock domain, three 5x5
convolution stages over twelve fakeram7_256x32 line buffers and a test mode
that runs every register on one test clock. Its flow is in
`flow/imgpipe`, its sign-off configuration in `signoff/`, and its run
records in `runs/`.

The image pipeline with a fourth processing stage (`rtl/imgpipe4`,
[doc/imgpipe4.rst](doc/imgpipe4.rst)) is the same RTL with `STAGES = 4`,
sixteen line buffers and a register block of its own with a mux-tree read,
built by `flow/imgpipe4`, which reuses the first
block's settings, hooks and SDCs. The entropy coder (`rtl/entropy`,
[doc/entropy.rst](doc/entropy.rst)) is an adaptive binary range coder in
three lanes, with a stream and a coding clock crossed by Gray-pointer
FIFOs, built by `flow/entropy`. Both go through the stock flow with
`scripts/block_start.sh`. The entropy coder's start is built and frozen;
the four-stage block's is not built yet (known issue 17).

## Known issues

Each open item below is listed with its reason.

1. **Full-size run time and its repair.** The fifth run delivered its
   result in 2 hours 44 minutes (`runs/2026-12-23-full-fifth-run.md`). The
   sixth did not deliver (`runs/2026-12-23-full-sixth-run.md`): its final
   replay failed on two new slew pins and two markers, its repair backed
   those off, and the repaired replay failed on twelve test-mode
   register-read endpoints that its reroute moved 0.2 to 0.7 ps further
   than the one no-edit reroute of the first list had moved them, so a
   repaired replay is now judged against a no-edit reroute of its own list
   (known issue 21). Each phase took longer in the sixth run, on a
   machine shared with two stock flows: passes 44.5 minutes, round 1 65,
   the start's own marker count 22, final replay 34, the no-edit reroute
   after it 25, the repair and its replay 36. The seventh run, with the
   reroute floor (known issue 22), kept 10,024 lines in 21 minutes of
   passes on a less loaded machine, and its round 1 missed only two setup
   endpoints against eleven; its final replay failed on four new slew pins
   of one wire-repeater chain, as the fifth and sixth runs' did, and two
   markers (`runs/2026-12-23-full-seventh-run.md`). The eighth run, with
   the slew ceiling of nets laid anew (known issue 23), had no new slew pin
   in round 1 or in its final replay, which signoff judged at -44.0%
   standard-cell leakage at TT with every bar met but one corner-spacing
   marker and test/FF setup WNS 1.5 ps lower, against a no-edit move of
   0.5 ps (`runs/2026-12-23-full-eighth-run.md`). Its repair's marker
   session was killed by the kernel for memory when a CI run was started
   beside it, so the repaired replay kept 38 markers, and the run was
   stopped before it could fall back. The ninth run, with the same tool on
   the rebuilt start, took 13 minutes for its passes (9,899 lines) and 50
   for round 1, whose `m_data[25]` fell 2.2 ps again, and was stopped there
   once the clock trunks' spacing was found to be the cause
   (`runs/2026-12-24-full-ninth-run.md`). The tenth, with the keep-out,
   took 24 minutes for its passes (9,930 lines), 30 for round 1's ECO
   session, 20 for the start's own count, and 48 each for the final replay
   and its repair with their no-edit reroutes. Both replays failed on one
   marker and the repaired one on a 0.21 ps test/FF miss (known issues 2
   and 24), so it fell back and was stopped before it could run again
   (`runs/2026-12-24-full-tenth-run.md`). The eleventh, with setup pads,
   took 21.5 minutes for its passes (9,971 lines), 72 for round 1 with the
   start's own count, and 72 for the final replay with its no-edit reroute,
   and delivered in 2 hours 47 minutes without a repair
   (`runs/2026-12-24-full-eleventh-run.md`).
2. **Routing beside held wires.** The detailed router keeps no corner
   spacing and no end-of-line keep-out to the vias of wires held as special
   wiring, and cannot move a held wire off a pin that the legalizer put
   under it. The session now moves such a cell to free sites where it can,
   and routes the nets of every marker between a protected and another net
   again in a fresh session with the held shapes beside the marker blocked
   0.04 um wider (datasheet, section 7.4). On the CI run's final list that
   took the check from 3 markers to 0. Markers between two unprotected
   nets are not repaired, and the repair may reroute other unprotected
   nets that cross its blockages without naming them. With every untouched
   wire held (`route.hold = all`) the markers are not between protected
   nets, so the gcd check of that mode stays a listed miss in
   `tests/known_misses.tsv`. Not holding the wires (`route.hold = none`)
   leaves no marker but changed 16 clock and SRAM-pin wires on the reduced
   list, which the requirements forbid. The router spaces other nets from held wiring by the
   layer's own rule, not by the clock tree's non-default rule of double
   spacing, so a rerouted net could take the track beside a clock trunk
   that the start kept free: in a no-edit reroute of the full-size start
   `clknet_0_proc_clock` rose from 7.9 to 11.1 fF, and test-mode endpoints
   whose input delay is referenced to a register clock lost 2 to 3 ps with
   it. A blockage strip now keeps the rule's spacing beside each held
   segment drawn under a rule during the route (datasheet, section 7.4;
   `runs/2026-12-24-clock-keepout.md`). Tapers at the pins, vias and clock
   nets routed without a rule (all but 8 nets on the reduced block) get no
   keep-out. In the tenth run the repair rerouted `net9643` off one pix
   clock leaf wire and onto the corner of another, where nothing was
   blocked, and that marker failed both replays. The repair now runs again
   on its taken result, up to `route.repair_passes` passes (2 by default),
   with the earlier markers of the same nets still blocked; run by hand on
   that database, a second pass left no marker
   (`runs/2026-12-24-full-tenth-run.md`). In the eleventh run two passes
   took the final replay from 41 markers to 0 and its no-edit reroute from
   39 to 0, but left round 1 at 24 of 64, all shorts of cells that
   legalization put under held wires, which the back-off then reverted
   (`runs/2026-12-24-full-eleventh-run.md`). Each pass is a further
   whole-die route, and the last pass can still leave a marker of its own.
3. **DRT-1231 costs a session.** The detailed route of some lists stops
   with no access point on a pin, on the reduced block on the RESETN pin of
   an unchanged register. The session exits with code 3, and reclaim reads
   the pin from the log and runs the session again with its net rerouted
   (`runs/2026-12-22-drt1231-retry.md`). The repair session has a retry of
   its own, and at full size every repair of an edited list in the
   fourth, fifth and sixth runs stopped once on one pin and routed past it
   in the retry, which costs 4 to 5 minutes each time. Why the pin loses
   its access point was not traced. The repair runs with the highest
   out-of-memory score so that it, not a round's session, is killed.
4. **ECO route time.** Each incremental detailed route covers the whole
   die in every pass: 12 to 15 minutes on four to six cores for the
   reduced block, and 12 to 30 minutes on twelve threads at full size in
   the third to sixth runs, depending on the load. The repair adds a
   second route (10 to 21 minutes at full size), and a round whose result
   has markers also needs the start's own count from a no-edit session
   (18 to 22 minutes). With guards per endpoint, `reclaim noise` adds one
   reroute of every net per start (44 minutes at full size, cached by the
   content of its inputs).
5. **Own work at full size.** The aim is under 20 minutes of the tool's
   own work a round. The passes took 37 minutes in the fifth run and 44.5
   in the sixth (on a loaded machine), most of it waiting on the workers'
   timing. A profile of the fifth run found six batches (875 s, about
   53,600 nW of estimated savings) reverted whole on a miss outside every
   data cone, from register swaps on a shared clock net, or on a slack
   exactly 0.01 ps under its floor; both causes are fixed, and the revert
   loop now doubles its reverts for a repeated miss. The sixth run kept
   10,355 lines in 23 batches against 8,580 in 26. The summary now gives
   own work by phase. In the eleventh run, on a machine with nothing else
   heavy, round 1 took 1,452 s of own work (24.2 minutes, 1,292 s of them
   in the passes) and the final replay 72 s. The aim is not met.
6. **Start's own slew misses drift.** The full-size start has 4 pins at
   up to 330.7 ps against the 320 ps slew limit at SS, all on the net
   `u_proc.g_stage[1].u_stage.access_data[29]`, repaired by the stock flow
   against global-route estimates with 10% margin. Signoff's electrical
   check fails on the start for them. On the fourth run's first pass
   signoff found each 4.5 ps worse (up to 335.4 ps), and the tool's own
   timing of its final replay gave the same 335.4 ps. No line touches that
   net, its driver or its loads, and none of them was rerouted, but the
   net's extracted load rose from 20.16 to 20.44 fF, with its coupling to
   neighbouring wires that the ECO route moved changed by up to 0.5 fF
   (SPEF of the start and of the final replay compared). The datasheet
   lets a pin that violated at the start drift by the margin after the
   reroute (section 13.2, 16 ps here), so this is no new violation and
   meets the requirement. The passes hold such a pin at its start value by
   their own estimate. On the fifth run's result the worst pin,
   `place7995/A`, was 331.2 ps against 330.7 ps at the start.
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
   headroom before the Vt swaps, which save more per ps: on gcd trees on
   cut leakage by 61% against 75% with repeater-chain removal alone. The
   route model joins a rebuilt tree's sinks in another order than the
   router, so on the reduced block the estimate was optimistic by up to
   18 ps on the endpoints of two trees (`runs/2026-12-22-estimate.md`).
9. **Replay holds the session's own protected set.** A run hands its ECO
   sessions the tool's list of protected nets (`protected_nets.txt`), while
   `reclaim replay` lets the ECO session find the clock, SRAM-pin and
   dont_touch nets itself. A clock-network net that the timer reaches but
   that the database does not mark as a clock would be held in the run and
   not in a replay. The fifth run's replay gave the same database by
   canonical dump, so no such net was seen.
10. **Back-off gaps.** Opens are not counted in the routing check; illegal
   placement and a moved protected wire fail a round but get no
   nearest-edit back-off; a wire's place is taken as the box of its net's
   cells; the summary does not name hold-pad endpoints that were declined,
   and the pad on a driver's input net (for a protected endpoint net) is
   not implemented.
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
13. **CI time.** Clean-clone runs took 21 and 27.5 minutes for commit
    2619362 (`runs/2026-12-23-ci-2619362.md`), and 33.4 minutes for 841e34f
    on a machine shared with a full-size run and two stock flows
    (`runs/2026-12-23-ci-841e34f.md`). The reduced block's no-edit reroute
    now runs beside its round (`run.round_noise`), which takes one route
    and repair session off the end of the end-to-end run when its round
    passes. A clean clone of 7d750bd then passed in 19.2 minutes with a
    stock flow and a DRC run sharing the machine, under the 20-minute aim;
    an idle machine was not measured. With the reroute floor, clean clones
    of 4c8fa82 and d0846f8 passed every part in 31.5 and 24.4 minutes
    beside the full-size run (`runs/2026-12-23-ci-d0846f8.md`). A clean
    clone of b25997a, with the slew ceiling of nets laid anew, passed in
    20.2 minutes on a machine with nothing else running
    (`runs/2026-12-23-ci-b25997a.md`), 10 s past the aim. A clean clone
    of c8e7551, with the clock keep-out, passed in 17.3 minutes with the
    reduced start cached and a DRC run beside it (f98184a in 16.9). With
    the repair pass test (about 8 minutes of gcd sessions), a clean clone of
    9a9d3cb passed in 20.7 minutes beside a sign-off run
    (`runs/2026-12-24-ci-9a9d3cb.md`). With the setup pads a clean clone of
    3be1843 passed in 22.1 minutes beside two signoff runs
    (`runs/2026-12-24-ci-3be1843.md`). One of e703d92 with
    an empty cache on a new machine in 29.9 minutes
    (`runs/2026-12-24-ci-c8e7551.md`).
14. **Release record.** No release run of `make results` from a clean clone
    with an empty build folder has been made. The review table's release
    record is still the fifth run's (`runs/2026-12-23-full-fifth-run.md`).
    `make results` now runs its stages in the order of the bars, with the
    two sign-off pairs side by side. On the new machine it stopped where
    the start's sign-off failed electrical on the start's own four slew
    pins, and the later stages were run by their own targets. A full-size
    sign-off verdict of FAIL no longer stops it, because `scripts/bars.py`
    judges the result against the start; an error of signoff itself does.
    `make results` has not been run to its end since. Its serial time at
    full size is about ten hours, past what one working day holds, so it
    now runs as three targets that can each be run alone and keep their
    stages by content: `results-start` (the start, its sign-off, its noise
    and its whole-die DRC), `results-reclaim` (reclaim, the bars, the
    result's whole-die DRC, the replay of its list on a fresh start by
    `make replay-full` and the protected-wire comparison by `make
    protected-full`) and `results-compare` (the stock baseline and both Vt
    orders). The replay and protected-wire targets run the CI scripts on the
    full-size folders and have not been run at full size. The eleventh run
    was judged by `make -j 2 bars-full`, whose first attempt failed because
    the flow's make inside `scripts/result.sh` inherited the parallel jobs
    and merged the GDS before writing the DEF; it now runs without them.
15. **Vt order at full size.** Judged by signoff at full size, the
    LVT-first start leaks 0.5% more than the frozen RVT-first start (156,438
    against 155,611 nW) and the SLVT-first start 88% more, the latter at
    4.8% setup slack, outside the window (`runs/2026-12-23-vt-order-full.md`).
    The frozen start stays. The margin to LVT first is small, and the
    LVT-first start has none of the frozen start's 4 slew pins, which the
    choice rule does not weigh.
16. **Bench mutants.** Signoff's mutants check passes with eight surviving
    RTL mutants (reset and constant faults in control registers) that the
    image pipeline's bench does not catch, and with three in the entropy
    coder's.
17. **Entropy coder and the image pipeline with one more stage.** The
    entropy coder's start is routed, judged by signoff in a fresh process
    (25 checks pass, func/SS setup 58.1 ps or 6.1% of 0.95 ns, 60,221 nW
    at TT) and frozen in `flow/entropy/frozen.sha256`, which CI checks; the
    stock baseline saves 3.2% and leaves func/SS at 19.6 ps with 387 slew
    misses (`runs/2026-12-23-entropy-start.md`). Its bench plusargs gained
    the rate run after the start was built, so `designs/entropy.json`
    differs from the file the flow read, in its bench section only. On the
    new machine, whose build cache started empty, the entropy coder's
    start was built again by `make start-entropy` to refill it, and was not
    judged again.
    reclaim has not run on it. The four-stage image pipeline's test-mode
    register read, 91 ps short in the review, now has a register block of
    its own with a mux-tree read (proved equal by Yosys, first block's
    files unchanged), but with that path no longer the slowest the stock
    mapping sizes the multipliers for speed and the block synthesizes to
    95,665 cells against 60,494, past signoff's 90,000-cell size limit
    (`runs/2026-12-23-imgpipe4-read.md`). Its adders now take Yosys's
    Brent-Kung carry network in place of the Kogge-Stone map that ORFS adds
    by default, which gives 79,501 cells (1.33 times the plan) with the same
    processing-clock slack at floorplan (`runs/2026-12-24-imgpipe4-map.md`).
    Its start was then routed by the stock flow in 94 minutes (route 2,577 s
    on six cores). A sign-off of it, stopped before its last checks,
    passed size, equiv, placement, routing, slack, electrical, power, bench
    and gate simulation among 20 checks and failed clocks on test-mode port
    skew (110.3 ps against 100 ps, 234 of 942 port registers). The start is
    not frozen and has no record yet. The entropy
    coder's rate rule now gives runs of 0xFF as their own case, and its
    bench checks the rule (design review, section 1.1).
18. **Guards and the measured noise.** Each endpoint's guards are the
    larger of the common guards (12 and 5 ps) and its own move in a no-edit
    reroute of every net that a run may reroute (`reclaim noise`,
    `runs/2026-12-23-noise-start.md`). That reroute does not bound each
    endpoint's move in a run's own no-edit reroute: against the fifth
    run's, 169 func/SS endpoint figures moved further than their guard, by
    up to 11.2 ps. The run reports such endpoints (`guards.below_noise`)
    and, as before, runs again only where it fell back, although the plan
    asks for a repeat whenever a guard proves below the noise, because a
    final replay that passed was judged with its own measured noise and a
    repeat costs a whole run. With these guards the sixth run's final
    replay cut 43.2%, against about 16% estimated for a common guard at the
    largest noise.
19. **Resize floor.** Resizes that save less than `options.resize_floor`
    (0.1 nW at TT in both settings files) are not offered, because a resize
    reroutes every net of its cell. On the first full-size list the 2,718
    resizes within one Vt saved 0.1% of the leakage.
20. **Whole-die DRC.** `scripts/drc_die.sh` runs every rule statement of
    the flow's KLayout deck unchanged, in three processes: the two
    latch-up statements (ACTIVE.LUP.1, which size by 30 um) and the two
    rules that reach 1 mm flat on the whole die, and the rest in 10 um
    tiles with a 1 um border. On the reduced start it gave the same marked
    area as the deck's own hierarchical mode for every rule, in 14.6
    minutes against 36.5. On the full-size start all 265 statements
    finished in 79 minutes with 54,733 markers, all of rules that signoff
    lists as broken by stock blocks and none of ACTIVE.LUP.1; each latch-up
    process kept 10 GB resident and needed a 40 GB address-space limit,
    where a 12 GB limit had stopped it after 70 minutes
    (`runs/2026-12-24-drc-die.md`). No reclaim result has been run through
    it to the end, so no result has been compared with the start on the
    whole die. On the eleventh run's result it was stopped after 86 minutes
    with its tiled group done and the latch-up statements still running
    (`runs/2026-12-24-full-eleventh-run.md`).
    signoff's drc, on 40 of the 196 windows, passed the fifth run's result.
21. **Repaired replay and its noise.** The one repair of a failed final
    replay is now judged against a no-edit reroute of its own list
    (datasheet, section 17.3), which costs one more ECO session. A review
    of the change showed three weaknesses that stay: the repair still
    excepts setup endpoints accepted under the first reroute, although the
    second judges them; the slew and load margins take the larger of the
    two reroutes, which the delivered `noise.json` does not show; and the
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
    (datasheet, section 13.2), because one wire-repeater chain in each of
    the fifth to seventh runs was extracted 28 to 29% above its spliced
    estimate. In the eighth run no pin of round 1 or of the final replay
    passed its limit unless the start's did, and the passes kept 9,949
    lines against the seventh run's 10,024
    (`runs/2026-12-23-full-eighth-run.md`). A review of the change left
    these weaknesses. The ratio on
    slew stands for a rise of load; a net whose resistance also rises
    (`access_data[2]`, +34% R and +25% C in the seventh run) can pass it.
    The rounds, the back-off and the repair judge such nets by the limit
    only, and one chain's pin was 313 ps after round 1 and 353 ps after the
    final replay of the same list. One margin, the largest over the scenes
    (61.8 ps, measured at the fast corner), serves every scene, although
    func/SS measured 49.1 ps; on the seventh run's passes it would have
    refused 900 more pins on 41 nets at the slow corner. A pin that drifts
    above its ceiling off every edit's net reverts the whole batch, and the
    batch selector does not see joins made by edits chosen before in the
    same batch (the timer's check then reverts both). The load check has no
    relative rule (joined loads stay below 64% of their limit). A noise file
    is not matched to the run's scenes, so another block's file would be
    taken without a message.
24. **Setup misses with nothing in their cone.** A scene's WNS endpoint
    whose cone holds no edited cell and no rerouted net can still fall
    beyond its no-edit move, because the edits' rerouted wires couple to
    its path. On the reduced block with the first version of the clock
    keep-out (a widened held segment), the test/slow WNS endpoint
    (`u_fifo_in.mem[3][10]`, an input-port path) fell 0.107 ps in the
    final replay against a 0.003 ps no-edit move, so the replay failed,
    the repair had nothing to revert, and the run fell back and ran again
    with raised guards, which passed. With the keep-out as built the same
    list's replay passed at once, and the endpoint rose 0.1 ps, as it did
    without any keep-out, so whether such a miss occurs turns on where the
    router lays the edited nets. The route is repeatable:
    two no-edit replays of one list wrote the same DEF. A back-off that
    reverts the edits whose nets gained coupling to such a path was written
    and reviewed before it was taken, and was not taken: the critical cone
    stops at the clock, where the ninth run's aggressors of `m_data[25]`
    couple (+2.0 and +1.6 fF on the trunk), and it blamed gains no larger
    than the no-edit reroute's own, with no bound by the deficit (37 lines
    for a 0.48 ps miss). A sound version must take the clock paths, net
    the gains, set them against the same nets' no-edit move and stop at the
    deficit (design review table). In the tenth run, with the keep-out, the
    repaired replay differed from the final one by five lines, none in the
    cone of `m_data[25]`, and that endpoint fell 0.21 ps against a no-edit
    move of 0.015 ps, which failed the run (`runs/2026-12-24-full-tenth-run.md`).
    The timing dumps of that run show the cause: the replay delayed the
    mean register clock arrival at test/FF by 0.53 ps (0.14 ps in its
    no-edit reroute), through small coupling changes on the clock trunk,
    the endpoint's input delay is referenced to the register nearest that
    mean, and its own register's clock came only 0.21 ps later. Such an
    endpoint now gets a margin instead of a blame: endpoints less than
    `guard.setup_pad` (2.5 ps for the image pipeline) above their bar floor
    are raised to it by faster Vt swaps before the first route, and no later
    step spends it (datasheet, section 13.5). On the reduced block 8 endpoint
    and scene pairs were padded with 5 swaps that add 7.2 nW, and the run
    passed. In the eleventh full-size run 26 pairs were padded with 9 swaps
    (11.4 nW), `m_data[25]` ended 8.7 ps above its start slack, and every
    scene's WNS came out above the start's by signoff. The pad is a margin
    taken from the falls seen, not a bound. A pad is kept where the timer
    finds it within the floors even when the endpoint gained less than the
    estimate, a pad refused for another endpoint's floor stays closed, and
    the cap of the gain at the need is not covered by a test.
25. **Load of nets laid anew.** Round 1 of the eleventh run missed three
    func/SS endpoints by up to 2.0 ps that started 13 to 22 ps above their
    bar floor. `product[159]` lost 14.7 ps between the passes' timing and
    the route, starting at a launching register's net laid anew by a
    rebuilt tree (5.11 fF extracted against 3.82 fF in the route model).
    Over the 6,933 nets that round 1 rerouted, the extracted load against
    the model had a median ratio of 1.001 and a 99th percentile of 1.26,
    against 1.042 for the nets it did not reroute. The back-off reverted
    the edits and the final replay passed, but a load margin on nets laid
    anew, like the slew margin of section 13.2, is not built
    (`runs/2026-12-24-full-eleventh-run.md`).
