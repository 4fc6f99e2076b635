# Release run of make results at commit 5c445dd: start and reclaim parts

The release run was made from a clean clone of commit 5c445dd (tool and
Tcl scripts of 2b978aa and 3be1843, settings with `guard.setup_pad = 2.5`)
with an empty build folder, on the 15-core, 47 GB machine. Its first two
parts ran one after the other, `make results-start`, then `make
reclaim-full` and `make -j 2 bars-full`, the first two stages of
`results-reclaim`. The whole-die DRC of start and result, the replay of the
list on a fresh start, the protected-wire comparison and `results-compare`
were not run, because together they take about five more hours. The
times and outcomes of the stages are given in the table below.

| Target | Began (UTC) | Wall | Exit |
|---|---|---:|---|
| `results-start` | 24 Dec 20:40 | 1 h 44 min 38 s | 0 |
| `reclaim-full` | 24 Dec 22:24 | 2 h 40 min 41 s | 0 |
| `bars-full` (`-j 2`) | 25 Dec 01:05 | 30 min 6 s | 0 |

A Tcl test run of 8 minutes on the gcd fixture and a clock-tree rebuild of
the four-stage block shared the machine during the start's flow, and
analysis scripts and crate builds of at most two cores and 4 GB during
reclaim.

## 1 Start

The stock flow took 63 minutes. Its stages are listed in the table below
(seconds).

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Seconds | 83 | 84 | 277 | 372 | 1,575 | 1,244 | 159 | 3,794 |

The start's netlist and DEF are byte-identical to those of the frozen
start's rebuild of 24 December (`runs/2026-12-24-start-rebuild.md`), and
signoff gave the same figures to the last digit: 155,610.8 nW of
standard-cell leakage at TT, func/SS setup 49.877 ps, worst hold 5.307 ps,
cell area 7,339.83 um2 and the start's own four slew pins, so electrical
failed as before and the other 26 checks passed.

    SIGNOFF FAIL imgpipe-start (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

`reclaim noise` rerouted all 54,223 unprotected signal nets with no edit and
wrote a `noise.json` equal to the one measured at commit 4eb8812 (setup
31.122 ps, hold 30.892 ps, one marker left after the repair).

## 2 Reclaim

The passes kept the same 9,971 lines as the eleventh run
(`runs/2026-12-24-full-eleventh-run.md`), with the same 26 endpoint and
scene pairs padded by 9 swaps. Round 1 missed the same three func/SS
endpoints, by slightly different amounts, since the ECO route on twelve
threads does not repeat exactly:

    reclaim: round 1: 9971 lines, u_proc.g_stage\[0\].u_stage.product\[188\]$_DFF_P_/D setup slack 47.980 bar 49.877; u_proc.g_stage\[0\].u_stage.product\[191\]$_DFF_P_/D setup slack 49.016 bar 49.877; u_proc.g_stage\[2\].u_stage.product\[159\]$_DFF_P_/D setup slack 48.348 bar 49.877; 25 routing or placement faults

Round 1's route left 64 markers. Its first repair pass took them to 25,
and the second pass was killed by the kernel for memory at 28.8 GB while
the start's own no-edit DRC session (14.7 GB) ran beside it, so the first
pass's route was kept. The machine's total reached 44.8 GB. The back-off
took 314 lines out (310 for markers, 4 for setup), three more than in the
eleventh run, and the final replay of 9,626 lines passed every check of the
tool. Its route left 43 markers and its no-edit reroute 39, and two repair
passes took both to 0.

The phases of the summary are given in the table below.

| Phase | Wall (s) | Own work (s) |
|---|---:|---:|
| buffer trees | 313 | 313 |
| hold cells | 31 | 31 |
| hold pads | 1 | 1 |
| setup pads | 123 | 123 |
| cell options | 904 | 904 |
| round 1 | 3,914 | 149 |
| final replay and no-edit reroute | 4,240 | 60 |

Round 1 and its passes took 1,521 s of own work (25.4 minutes) against the
aim of 20, 69 s more than in the eleventh run. By the tool's own figure the
result cuts state-averaged standard-cell leakage at TT by 45.7% (211,643 to
114,820 nW), with 99.0 um2 less cell area and every scene's setup WNS above
the start's (func/SS 49.9 to 51.5 ps, test/SS 99.2 to 111.1 ps).

## 3 Judged by signoff

The result and the final list's no-edit reroute were judged by signoff in
fresh processes, and `scripts/bars.py` gave the table below (excerpt of
`build/signoff/imgpipe-bars.md` in the clone).

| Figure | Start | Result | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 86,599.1 (-44.3%) | met |
| func/SS setup WNS (ps) | 49.9 | 51.5 (no-edit move 0.1) | met |
| func/FF setup WNS (ps) | 371.2 | 377.5 (no-edit move 1.4) | met |
| test/SS setup WNS (ps) | 104.6 | 116.6 (no-edit move 0.3) | met |
| test/FF setup WNS (ps) | 636.0 | 644.8 (no-edit move 0.0) | met |
| setup TNS, every scene (ps) | 0.0 | 0.0 | met |
| worst hold, SS / FF (ps) | 33.1 / 5.3 | 32.3 / 3.8 | met, no violation |
| slew pins over their limit | 4 (the start's own) | the same 4, none new | met |
| capacitance pins over their limit | 0 | 0 | met |
| cell area (um2) | 7,339.83 | 7,240.79 | met |
| signoff placement, routing, equiv | pass | pass | met |

Signoff's verdict on the result was FAIL on electrical alone, on the
start's own slew pins (worst `place7995/A` at 331.6 ps against 330.7 ps at
the start, within the drift that the datasheet's section 13.2 allows a pin
that violated at the start). The other 25 checks passed, among them
clocks, timing, drc on its 40 windows and lvs. The run wrote the result's
main figures to `runs/signoff.csv` (`--record`).

    SIGNOFF FAIL imgpipe-reclaim (not signed off): 25 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Against the eleventh run, the result leaks 15.5 nW more by signoff, its
test/SS WNS is 0.3 ps lower and its func/SS WNS 0.3 ps higher, and it keeps
all four of the start's slew pins where the eleventh kept one.

## 4 Not done

The remaining stages of `make results` were not run: `make drc-die-full`
(whole-die DRC of the start and of the result, about 80 minutes each),
`make replay-full`, `make protected-full` and `make results-compare`. The
build folder of this clone keeps every stage, and those targets run on it
unchanged.
