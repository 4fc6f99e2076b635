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

## Status

Figures below come from the runs recorded in `runs/`, each of which names
its commit and start. reclaim is judged on what signoff finds in a fresh
process. This revision's figures were made between commits 354e64d and
the commit that added this text.

| Item | State |
|---|---|
| Tool: inputs and their checks, worker pool, protection by role, floors and guards | built, tested |
| Buffer trees by the programme of Lillis, Cheng and Lin | built, runs first; see known issues |
| Hold cells, hold pads, one cell options queue | built, tested |
| Verification batches with annotated touched nets | built, tested |
| ECO rounds with held protected wires, DRC check after the route, back-off by kind | built; exercised on gcd and the reduced image pipeline |
| Final replay, noise rule, fall-back, `replay --no-edits` | built, tested against a scripted timer; exercised on gcd and the reduced block |
| Image pipeline RTL, bench, flow, sign-off configuration | built |
| Reduced image pipeline start (CI) | built, signoff PASS |
| Full-size image pipeline start | built and frozen (`runs/2026-12-21-imgpipe-start.md`); signoff passes all but electrical (4 slew pins of its own) |
| Order of Vt flavors | measured on the reduced block: RVT first leaks least (`runs/2026-12-21-vt-order.md`) |
| Full-size baseline (stock post-route recovery) | built on the frozen start and judged: -3.4% leakage, 30 ps of setup WNS lost at SS, 489 slew misses (`runs/2026-12-21-imgpipe-start.md`) |
| Full-size reclaim result judged by signoff | no finished run; round 1's list, replayed and judged, cuts leakage by 42.4% with one hold miss and 186 routing markers (known issue 1) |
| Bars at full size | not met as a whole; see known issue 1 |
| Entropy coder and the second image pipeline netlist | not started |

On the reduced image pipeline start of commit 354e64d's flow inputs
(17,633 instances at 800 ps), a run with one round, the ECO session of
commit 194ad24 and an earlier build of the crate cut
standard-cell leakage at TT by 49.3% by signoff's own per-instance table,
with setup WNS and TNS and worst hold in all four scenes no worse than the
start's beyond the measured reroute noise, no slew or capacitance miss,
1.4 um2 less cell area, legal placement and proved equivalence
(`runs/2026-12-21-eco-route.md`, judged afterwards with `scripts/bars.py`).
Signoff's routing check found 3 corner-spacing markers beside held clock
vias (known issue 2), so that result is not clean, and the present build,
which compares markers with the start's count, would fall back on them. The
stock tool's own post-route recovery on the same start cut 3.9% and lost
33 ps of setup WNS at the slow corner. On the reduced start of the present
flow inputs the round's route stops on DRT-1231 (known issue 3), which CI
lists as a miss.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone. It checks the full-size start's
inputs against `flow/imgpipe/frozen.sha256`, builds the crate, runs its
unit and specification tests and the Tcl tests on a routed gcd fixture,
and beside them builds (or takes from the cache under
`/var/cache/alotau-pwr`) the reduced image pipeline through the stock flow
and runs reclaim end to end on it with one round and the final replay.
It then replays the change list on a fresh start and compares the
databases, checks the protected wires, judges the result with signoff in a
fresh process, and plants the faults of `tests/faults/faults.tsv`. Failing
tests that stay in are listed with their reasons in
`tests/known_misses.tsv`; at present the reduced end-to-end run is one of
them (known issue 3), and the three parts that judge its result are left
out and reported so.

Every full-size result is rebuilt from committed files by

    make results

which runs the stock flow on the full-size image pipeline (`make
start-full`), judges the start with signoff, builds and judges the baseline
(the stock tool's own post-route recovery), runs reclaim (`make
reclaim-full`), judges its result and measures the reroute noise. Stages
are rerun only when the content of their inputs changes.

## Commands

| Command | Does |
|---|---|
| `reclaim check SETTINGS` | reads and cross-checks every input and times the start |
| `reclaim run SETTINGS` | the whole job |
| `reclaim replay SETTINGS CHANGES OUT` | applies a change list to a fresh copy of the start |
| `reclaim replay --no-edits SETTINGS CHANGES OUT` | reroutes the same nets with no edit, for the noise |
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

## Known issues

Each open item below is listed with its reason.

1. **No finished full-size run.** The first full-size run, on the start of
   commit 354e64d (36.2 ps setup slack), kept 11,863 lines in two hours of
   passes and stopped when round 1's ECO session passed its one-hour limit
   (`runs/2026-12-21-full-first-run.md`). Round 1's list, replayed on a
   fresh start and judged by signoff, cut standard-cell leakage at TT by
   42.4% with no setup loss in any scene and 86.6 um2 less cell area, but
   missed hold by 4.1 ps at one test-mode endpoint and left 186 routing
   markers (92 shorts and 94 spacing markers beside held wires). No round
   backed them off, so the bars for hold and routing are missed at full
   size, and the frozen start of commit 8e495b9 has no reclaim run yet.
2. **Routing not clean beside held clock vias.** The detailed router keeps
   no corner spacing (and some end-of-line keep-out) to the vias of wires
   held as special wiring. The check after the route finds such markers
   (3 on the reduced block, 3 on gcd with every untouched wire held) and
   so does signoff. They appear in the no-edit reroute too, so no back-off
   of edits mends them. Since the final replay must have no more markers
   than the start, a run that meets them falls back, to the start itself
   at worst. The reduced result quoted above was delivered by an earlier
   build that compared with the no-edit reroute's count. A repair step that
   routes the marker nets again in a fresh session, with the held nets of
   the markers as ordinary wires, cleared them on gcd but left 13 of 15 on
   the reduced block (9 of them shorts under held metal, which back-off
   handles) and is not taken (`runs/2026-12-21-eco-route.md`). The row
   stands in `signoff/pending`, and the gcd check is a listed miss in
   `tests/known_misses.tsv`.
3. **DRT-1231 stops the ECO session.** On the reduced start of the present
   flow inputs, the round's detailed route stops in its third pass with no
   access point on the RESETN pin of an unchanged register
   (`u_imgpipe.u_regs.u_sync_frames.meta[3]`), with or without held wires.
   The router names the pin only in its log, and a second detailed route in
   the same OpenROAD process stops with DRT-0053, so the in-process retry
   of the datasheet (section 7.4) cannot work and reclaim exits 4. The
   session should report the pin so that the edit that blocks it is backed
   off (section 16), and route again in a fresh process. CI's end-to-end
   part lists this stop as a miss (`ci:e2e` in `tests/known_misses.tsv`),
   and its replay, protected-wire and sign-off parts are then left out.
4. **ECO route time.** Each incremental detailed route covers the whole
   die in every pass: 15 minutes on three cores for the reduced block, and
   over an hour on four loaded cores at full size, where the first run
   stopped at its 3,600 s session limit. Copying pin access from peer
   cells saved nothing on the reduced list.
5. **Timing dumps at full size.** A full timing dump of a scene takes 50
   to 100 s at 107,000 instances, and each batch and revert dumps all four
   scenes, so the passes took two hours at full size (cell options alone
   72 minutes).
6. **Start's own slew misses.** The full-size start has 4 pins at up to
   330.7 ps against the 320 ps slew limit at SS, on nets repaired against
   global-route estimates with 10% margin. Signoff's electrical check
   fails on the start for them. reclaim may not make them worse (bar
   ceiling, datasheet section 13.2).
7. **Leakage figures of the tool and of signoff differ.** The tool ranks
   by Liberty's state-averaged leakage, and signoff weighs each state by
   the bench's activity, so the tool's total at full size is 36% above
   signoff's. Bars are taken from signoff's table only.
8. **Buffer-tree programme.** The change list inserts and removes buffers
   only, so inverter pairs are kept or swapped but never chosen. Its early
   arrival takes the lesser edge of each cell and its wire slew is fitted,
   so in 12 of 150 small trees a hold or setup limit is missed by up to
   5.4 ps (`spec_tree_exhaustive`, two failing tests listed in
   `tests/known_misses.tsv`); the timer's batch check in all four scenes
   catches such a tree in a run. Each tree spends its sinks' whole headroom
   before the Vt swaps, which save more per ps: on gcd trees on cut leakage
   by 61% against 75% with repeater-chain removal alone.
9. **Hold pad test.** `spec_hold_pad::padded_endpoint_keeps_the_guard_as_its_floor`
   fails: the pad is made and the floor raised, but the queue then offers
   the cell its next option after one is declined, and the test wants none.
   The datasheet (section 14.3) does not say which is meant. Listed in
   `tests/known_misses.tsv`.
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
12. **TNS noise allowance.** A scene's TNS may fall by what a fall of the
    measured noise at every endpoint could cost. The requirement does not
    fix this figure; the rule is the project's own.
13. **CI time.** A clean-clone CI run of commit f55bc35 took 35 minutes
    (crate and Tcl tests 15 minutes beside the reduced run's 23 minutes up to its
    listed DRT-1231 stop, then 11 minutes of planted faults), against the
    20-minute aim. With the end-to-end run working, its replay and
    sign-off parts would add about 25 minutes.
14. **Records not written.** The review table names records of the
    estimate against extraction, the noise at full size, the full-size
    release and CI time; they are not written yet.
15. **Vt order at full size.** The order was measured on the reduced block
    only. On the full block with RVT first the stock repair left the
    registers in SL (19.7% of the leakage), which the reduced comparison
    does not show; the other orders were not built at full size.
16. **Bench mutants.** Signoff's mutants check passes with eight surviving
    RTL mutants (reset and constant faults in control registers) that the
    bench does not catch.
17. **Entropy coder and the image pipeline with one more stage.** Not
    started.
