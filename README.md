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
its commit (the reduced-block run was made at commit ef82bba). reclaim is
judged on what signoff finds in a fresh process, and that judgement has
not yet been made on a full-size block.

| Item | State |
|---|---|
| Tool: inputs, worker pool, protection by role, floors and guards | built, tested |
| Buffer trees by the programme of Lillis, Cheng and Lin | built, runs first; see known issues |
| Hold cells, hold pads, one cell options queue | built, tested |
| Verification batches with annotated touched nets | built, tested |
| ECO rounds with held protected wires, back-off by kind | built; exercised on gcd and the reduced image pipeline |
| Final replay, noise rule, fall-back, `replay --no-edits` | built; exercised on gcd |
| Image pipeline RTL, bench, flow, sign-off configuration | built |
| Reduced image pipeline start (CI) | built |
| Full-size image pipeline start | not yet built (known issue 1); its global route reached about +30 ps setup |
| Full-size baseline and reclaim result judged by signoff | not yet run |
| Bars (leakage -20%, setup, hold, electrical, area) at full size | not yet measured |
| Entropy coder and the second image pipeline netlist | not started |

On the reduced image pipeline (17,691 instances) one round cut
standard-cell leakage at TT by 58.8% by the tool's own timing, with no
negative setup slack, no hold miss, no new electrical miss and the same
cell area (`runs/2026-12-21-reduced-first-pass.md`). Signoff then passed
its slack in both modes at both corners, placement and equivalence, found
only the start's own slew misses, and found 2 shorts and 3 spacing markers
beside held clock wires (known issue 13). CI runs the same flow on the
reduced block and judges its result with signoff on timing, placement,
routing, equivalence and the frozen start.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone. It builds the crate, runs its unit
and specification tests, the Tcl tests on a routed gcd fixture, builds (or
takes from the cache under `/var/cache/alotau-pwr`) the reduced image
pipeline through the stock flow, runs reclaim end to end on it with one
round and the final replay, replays the change list on a fresh start and
compares the databases, checks the protected wires, judges the result with
signoff in a fresh process, and plants the faults of
`tests/faults/faults.tsv`.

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

1. **Bars at full size not measured.** The full-size start was rebuilt
   three times in this revision (a lane-select path, then an adder-tree
   path that missed 650 ps by 194 ps at placement, then reset-net slew
   left by the stock power recovery), so no full-size reclaim run, baseline
   or sign-off of a result exists yet. `make results` builds them all.
2. **Processing clock at 800 ps.** The block specification first set 650
   ps, which the stock flow could not close (`runs/` has the placement
   figures). The period was moved before the block was frozen, with the
   pixel clock at 2400 ps so that three lanes keep up.
3. **Start order of Vt flavors.** Only RVT first was run. The other two
   orders were not run, so the claim that RVT first gives the least-leakage
   start rests on the kit's leakage figures (an SLVT inverter leaks about
   100 times an RVT one at TT), not on a measured comparison.
4. **Buffer-tree programme.** The change list inserts and removes buffers
   only, so inverter pairs are kept or swapped but never chosen. Its early
   arrival takes the lesser edge of each cell and its wire slew is fitted,
   so in 12 of 150 small trees a hold or setup limit is missed by up to
   5.4 ps (`spec_tree_exhaustive`, two failing tests listed in
   `tests/known_misses.tsv`); the timer's batch check in all four scenes
   catches such a tree in a run. Each tree spends its sinks' whole headroom
   before the Vt swaps, which save more per ps: on gcd trees on cut leakage
   by 61% against 75% with repeater-chain removal alone.
5. **Tests not written.** `spec_backoff`, `spec_fallback`,
   `spec_protected_wires`, `spec_final_noise`, `spec_hold_pad` and
   `spec_drc_backoff` of the review table do not exist yet. Back-off,
   noise acceptance and the fall-back have unit tests by the code's author
   only, and were exercised end to end on gcd.
6. **Checks of `reclaim check` not implemented.** A database without
   routing or with unplaced cells, and a SPEF of the wrong design or units,
   are not refused yet.
7. **Protected wires under other libraries.** On ASAP7 every Vt sibling
   has the same pins and obstructions, so a swap moves no wire. A library
   whose siblings differ would make a round fail on a moved protected wire,
   and nothing refuses such a swap before it is proposed.
8. **TNS noise allowance.** A scene's TNS may fall by what a fall of the
   measured noise at every endpoint could cost. The requirement does not
   fix this figure; the rule is the project's own.
9. **Start's own slew misses.** The reduced start's reset nets broke the
   slow-corner slew limit after the stock power recovery at global route;
   the flow now repairs them after global routing. A pin already past its
   limit may drift by the margin after a round (section 13.2).
10. **Run time.** The tool's own work on the reduced block (17,691
    instances) is about five minutes a round; the ECO route took 14
    minutes on three loaded cores. Neither is measured at full size.
11. **CI time.** CI takes about 75 minutes on a warm cache against its
    20-minute aim (about 134 on a cold one, near the 180-minute limit).
    Most of it is the ECO detailed route, which takes 10 to 15 minutes per
    route on three cores and seems to iterate over the whole die: the
    reduced run routes three times and the replay check once more. The
    landed commit was not run through CI end to end beforehand.
12. **Entropy coder and the image pipeline with one more stage.** Not
    started.
13. **Shorts against held clock wires.** Signoff's routing check on a
    reduced-block result found 2 shorts and 3 corner-spacing markers on M2
    and M3 between rerouted signal nets and held clock nets, where the
    ECO session's own router reported none. The held wires are recreated
    as special wiring for the route, and the detailed router does not keep
    clear of all of them. The rows stand in `signoff/pending`, so CI judges
    the result with them open; no fix is made yet, and the reroute of
    every other net is legal.
14. **Clock slew at two registers of the reduced start.** Signoff passes
    the reduced start except `clocks`: two register clock pins see 63 ps
    against the 60 ps TT limit, because both SRAM clock pins (25 fF each)
    were hung on one leaf net after the tree. A flow change that gives each
    SRAM its own leaf buffer is being tried and is not part of this
    revision; the row stands in `signoff/pending`. `runs/signoff.csv` for
    signoff's record check is not written yet.
