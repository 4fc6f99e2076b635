# Eleventh full-size run, with setup pads: delivered, every bar met

The eleventh run on the frozen full-size start used the binary and Tcl
scripts of commit 2b978aa, copied into a folder of their own before the
start, and `flow/imgpipe/reclaim.toml` of that commit (one round, guards of
12 and 5 ps raised per endpoint, `guard.setup_pad = 2.5`, two repair
passes). Its guards per endpoint came from `make noise-start-full` at
commit 4eb8812 (44 minutes, 54,223 nets). The Tcl scripts of the two
commits are the same, and the settings differ only in `guard.setup_pad`,
which `reclaim noise` does not read. The run started at 15:12 UTC with
nothing else heavy on the machine and ended at 17:59 UTC with exit code 0,
after 2 hours 47 minutes. It is the first delivered run since the fifth.

## 1 Phases

The phases of the summary are given in the table below.

| Phase | Figures | Wall (s) | Own work (s) |
|---|---|---:|---:|
| buffer trees | 4 batches, 3,595 lines | 284 | 284 |
| hold cells | 1 batch, 3,599 lines | 26 | 26 |
| hold pads | none needed | 1 | 1 |
| setup pads | 4 batches, 26 endpoint and scene pairs, all reached by 9 swaps adding 11.4 nW | 104 | 104 |
| cell options | 17 batches, 9,971 lines | 877 | 877 |
| round 1 | 7,034 nets rerouted, 64 markers, 24 after two repair passes; the start's own count 0 | 4,298 | 160 |
| final replay and no-edit reroute | 9,629 lines, 41 markers, 0 after two repair passes; 7,685 nets rerouted with no edit, 39 markers, 0 after its passes | 4,342 | 72 |

Round 1 and its passes took 1,452 s of the tool's own work (24.2 minutes),
against the aim of 20. The final replay took 72 s.

Round 1 failed on its 24 markers (shorts of cells that legalization put
under held wires) and three func/SS endpoints:

    reclaim: round 1: 9971 lines, u_proc.g_stage\[0\].u_stage.product\[188\]$_DFF_P_/D setup slack 47.884 bar 49.877; u_proc.g_stage\[0\].u_stage.product\[191\]$_DFF_P_/D setup slack 48.921 bar 49.877; u_proc.g_stage\[2\].u_stage.product\[159\]$_DFF_P_/D setup slack 48.348 bar 49.877; 24 routing or placement faults

The back-off cut the list to 9,629 lines, and the final replay passed every
check of the tool. The second repair pass took its 41 markers to 0, where
the tenth run's single pass had left one.

## 2 Setup pads

The 26 pairs under the pad were the endpoints within 2.5 ps of their
scene's WNS. All reached it, and all 9 pad swaps (R to L on
`_67022_`, `_67047_`, `_71991_`, `_77081_`, `_82782_`, `place8858` and three
`product` registers of stage 1) are in the delivered list. `_67022_` and
`_67047_` lie on the path of `m_data[25]`, the test/FF WNS endpoint that
failed the tenth run, which now came out at 641.370 ps against 632.647 at
the start, by the tool's timing.

## 3 Judged by signoff

The result and the final list's no-edit reroute were judged by signoff in
fresh processes (`make -j 2 bars-full`). `scripts/bars.py` gave the table
below.

| Figure | Start | Result | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 86,583.6 (-44.4%) | met |
| func/SS setup WNS (ps) | 49.9 | 51.2 (no-edit move 0.1) | met |
| func/FF setup WNS (ps) | 371.2 | 377.5 (no-edit move 1.4) | met |
| test/SS setup WNS (ps) | 104.6 | 116.9 (no-edit move 0.3) | met |
| test/FF setup WNS (ps) | 636.0 | 644.9 (no-edit move 0.1) | met |
| setup TNS, every scene (ps) | 0.0 | 0.0 | met |
| worst hold, SS / FF (ps) | 33.1 / 5.3 | 32.3 / 3.7 | met, no violation |
| slew pins over their limit | 4 (the start's own) | 1 of those 4 | met, none new |
| capacitance pins over their limit | 0 | 0 | met |
| cell area (um2) | 7,339.83 | 7,240.72 | met |
| signoff placement, routing, equiv | pass | pass | met |

signoff's verdict on the result was FAIL on two checks. Electrical fails
on the start's own slew pin on `access_data[29]` (known issue 6), as it
does on the start. Record fails because `runs/signoff.csv` holds no row for
this result, since the run was not made with `--record`. The other 25
checks passed, among them clocks, timing, drc on 40 windows and lvs.

## 4 What the misses of round 1 show

The three endpoints that round 1 missed started at 65.420, 66.584 and
71.456 ps of func/SS setup slack by the tool's start timing
(`start/endpoints_func_slow.tsv` of the run folder), 15.5 to 21.6 ps above
their bar floor of 49.877 ps. The run's summary gives 59 endpoints whose
loss in the final no-edit reroute passed their guard, the worst by 8.511 ps.

`product[159]` had 63.042 ps in the passes' last timing, above its
spending floor of 61.877 ps, and 48.348 ps after round 1's route. Along its
path every pin arrived 9 to 16 ps later than in the passes. The loss starts
at the launching register's output, whose net, laid anew by the rebuilt
tree `reclaim_tree3568`, was extracted at 5.11 fF against 3.82 fF in the
route model. On `product[188]`'s path several rerouted nets were extracted
10 to 35% above their model. Over the 6,933 nets that round 1 rerouted, the
extracted load at the driver against the passes' model had a median ratio
of 1.001, a 90th percentile of 1.059, a 99th of 1.26 and a largest of 1.78.
Over the 46,894 nets it did not reroute the 99th percentile was 1.042. The
back-off handled these misses here, but a load margin on nets laid anew, as
the slew margin already has, would keep them out of round 1. It is not
built.

## 5 Not done, and what failed on the way

The first `make -j 2 bars-full` failed in both GDS merges. A `make
drc-die-full` started beside it was writing the same result folder and was
stopped, and the flow's own make inherited the parallel jobs and merged the
GDS before the final DEF was written, which failed the no-edit result too. `scripts/result.sh` now runs the flow's make without
the caller's job server, and the second attempt passed. The whole-die DRC
of the result (`scripts/drc_die.sh` on its GDS) was started at 18:37 UTC
and stopped unfinished at 20:04 UTC, after 86 minutes. Its tiled group of
all but the wide rules had finished in 6,826 s. The two latch-up
statements, which took 74 and 79 minutes on the start, had not, so no
marker count was compared with the start's. The replay of the list on a
fresh start by `make replay-full` and the protected-wire comparison were
not run, so the release run of `make results` is still to be made.
