# Full-size image pipeline: eighth reclaim run, slew ceiling of nets laid anew

The eighth run on the frozen full-size start used the binary and scripts
of commit 2abefd6: pins of rebuilt trees and of nets that a buffer removal
joins spend their slew only to the limit / 1.35, and the spending margins
take the slew and load noise of the start's no-edit reroute
(`build/imgpipe/noise-start/noise.json`: 61.8 ps and 3.8 fF at its worst
scene), as datasheet section 13.2 now gives. The other settings were the
seventh run's (guards 12 and 5 ps, raised per endpoint, one round). The
machine was shared with signoff runs of this run's databases and, from
22:47 UTC, a clean-clone CI run.

A first start with commit 96bb556, whose rule left trees out, was stopped
after its passes (9,969 lines), because every failing chain of the fifth
to seventh runs had come from a tree group.

## 1 Cause

In each of the fifth to seventh runs the final replay failed on new slew
pins of one wire-repeater chain. In the seventh run the net
`u_proc.g_stage[1].u_stage.access_data[9]`, joined from an INVx1's short
net and the nets of two removed wire repeaters, was estimated on the
splice of their extracted RC and extracted after the ECO route as below.

| Figure | Splice (estimate) | Extracted |
|---|---:|---:|
| capacitance | 15.08 fF | 19.41 fF (12.75 fF of it coupling) |
| resistance | 3.28 kOhm | 3.20 kOhm |
| slew at `place8145/A`, func/SS | 272.9 ps | 353.3 ps |
| slew at `_78971_/Y`, func/SS | 264.0 ps | 336.7 ps |

The router laid the joined net anew beside other neighbours. Over pins of
such nets at 120 ps or more by the estimate, the rise from estimate to
extraction in the sixth and seventh runs' final replays reached 33% at the
slow corner and 35% at the fast one, which no fixed margin of 16 ps
covered (scripts kept outside the repository read the run folders'
`batches/annotate_slow_*.spef`, `batches/timing_batch_*.tsv` and
`final/timing_replay_*.tsv`).

## 2 What happened

The phases are given in the table below, from the run's log and file
times.

| Phase | Figures | Wall time |
|---|---|---:|
| Passes | trees 4 batches (3,600 lines), hold cells 1, hold pads 0, cell options 18; 9,949 lines; 255 `slew` declines (209 with the first rule, trees apart) | 28 min |
| Round 1 ECO | 7,073 nets; legalize 245 s; 63 markers, 35 after the repair with one DRT-1231 retry | 42 min |
| Start's own count | 0 markers | 24 min |
| Round 1 verdict | 6 setup endpoints below their bar floor (worst func/SS 48.21 against 49.88 ps), no slew, load or fanout miss, 35 routing faults; back-off to 9,595 lines | |
| Final replay | 1 marker after the repair (one DRT-1231 retry) | 47 min |
| No-edit reroute of the final list | after the replay's ECO session | 27 min |
| Final verdict | 1 corner-spacing marker and test/FF endpoint `m_data[25]` 1.86 ps below its bar floor; repair once | |
| Repair | back-off to 9,594 lines, replay; its marker repair killed by the kernel; stopped in the repaired list's no-edit reroute | 38 min |

No pin at any scene of round 1 or of the final replay passed its slew
limit unless it did at the start. The chain that failed before
(`place8145/A`) was estimated at 141.1 ps and extracted at 111.8 ps in the
final replay. Over the pins estimated at 200 ps or more on nets laid anew,
the largest rise from estimate to extraction was 5.1%.

## 3 The final replay judged by signoff

The final replay's database (`build/imgpipe/eighth-final`, made into a
result by `scripts/result.sh full`) and its no-edit reroute
(`build/imgpipe/eighth-noise`) were judged by signoff in fresh processes
(`--only timing,power,placement,routing,equiv,electrical` and `--only
timing`), and `scripts/bars.py` compared them with the start. The table
below gives its lines.

| Figure | Start | Final replay | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 87,124.0 (-44.0%) | met |
| func/SS setup WNS (ps) | 49.9 | 49.9 | met |
| func/FF setup WNS (ps) | 371.2 | 371.1 (no-edit move 1.4) | met |
| test/SS setup WNS (ps) | 104.6 | 110.8 | met |
| test/FF setup WNS (ps) | 636.0 | 634.5 (no-edit move 0.5) | missed |
| TNS, every scene | 0 | 0 | met |
| worst hold FF, test (ps) | 5.3 | 2.2 | met (no violation) |
| slew pins over their limit that the start's are not | | 0 | met |
| cell area (um2) | 7,339.83 | 7,240.85 (-98.98) | met |
| placement, equiv | pass | pass | met |
| routing | pass | fail, 1 corner spacing on M2 (`clknet_leaf_5_pix_clock`, `net9643`) | missed |

The signoff run of the final replay ended with these lines.

    PASS  placement    4 of 4 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 100 s
    FAIL  electrical   11 of 13 items passed, 288 s
    PASS  slack        48 of 48 items passed, 288 s
    PASS  power        6 of 6 items passed, 555 s
    FAIL  routing      3 of 4 items passed, 608 s
      rules/Corner_Spacing/M2: clknet_leaf_5_pix_clock and net9643 at 89.202 121.563 um

Signoff's electrical check fails on the start's own 4 slew pins, as on the
start (worst `place7995/A` 333.8 ps against 330.7 ps at the start, within
the margin of section 13.2).

## 4 Repair

The repair backed off one line, the resize of `load_slew12010` (BUFx16f to
BUFx4f) beside the marker, and replayed 9,594 lines (22:21 to 22:57 UTC).
Its route left 38 markers before the marker repair, and that repair
session was killed by the kernel for memory at 22:49, when a clean-clone
CI run, started beside the run at 22:47 with a watchdog that polled every
10 s and stopped it too late, took the machine's last free memory. The
repaired replay therefore kept its 38 markers. By the tool's own timing it
had no new slew pin in any scene, func/SS WNS 49.92 ps (start 49.88) and
test/SS 102.35 ps (start 99.19), but test/FF WNS 631.38 ps against the
start's 632.65, at `m_data[25]`, the endpoint that had also missed in the
final replay; the repair had not backed it off. The run was stopped at
22:58 during the repaired list's no-edit reroute, because with 38 markers
the repaired replay would fail and the run would fall back. It did not
deliver.

The next causes are the marker repair's memory (it needs about 15 GB
beside a 13 GB timing session, so nothing else may run), and `m_data[25]`,
an output register at the test/FF scene WNS whose slack fell 1.3 to 1.9 ps
in two routes although the list reroutes no net of its cone (section 13.4
of the datasheet); the ECO session's own reroutes and the moves of its
clock net's other loads are the likely sources, and neither was traced.

## 5 Not run

The whole-die DRC, the protected-wire compare by an independent dump and a
replay of the list on a fresh start were not run on any database of this
run.