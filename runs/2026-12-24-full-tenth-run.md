# Tenth full-size run, with the clock keep-out

The tenth run on the frozen full-size start used the binary and scripts of
commit 63d516f, the first with the clock keep-out of the ECO route
(`runs/2026-12-24-clock-keepout.md`), guards per endpoint from
`build/imgpipe/noise-start` and one round. It was started by `make
reclaim-full` at 05:41 UTC with a stock flow of the four-stage block beside
it up to global routing (2.5 GB). Its final replay and its repaired replay
both failed, the run fell back to the empty list, and it was stopped at
08:38 in the fall-back's ECO session, before it could run again. It
delivered nothing, so it wrote no summary, and the phases below come from
its log and file times.

| Phase | Figures | Wall time |
|---|---|---:|
| Passes | trees 4 batches (3,595 lines), hold cells 1, cell options 18; 9,930 lines in 23 batches; 3,806 `reroute_floor` declines | 24 min |
| Round 1 ECO | 7,060 nets, 1,333 cells moved; route 811 s; 64 markers, 28 after the repair (19 cells under held wires, M2 shorts) | 30 min |
| Start's own count, beside round 1's timing | 17 markers before its repair, 0 after | 20 min |
| Round 1 verdict | `product[188]` 0.51 ps below its floor, 28 routing faults; back-off to 9,584 lines | 4 min |
| Final replay and its no-edit reroute | 1 marker after the repair; 7,704 nets rerouted with no edit, 1 marker after its repair | 48 min |
| Repair and its no-edit reroute | back-off to 9,579 lines, 1 marker | 48 min |

## 1 What failed

The scene WNS by the tool's timing is given in the table below, in ps.

| Scene | Start | Round 1 | Final replay | Repaired replay | No-edit move |
|---|---:|---:|---:|---:|---:|
| func/slow | 49.877 | 49.367 | 48.699 | 50.713 | +0.009 |
| func/fast | 371.157 | 371.890 | 371.095 | 371.091 | -1.521 |
| test/slow | 99.188 | 109.340 | 108.825 | 107.439 | -0.391 |
| test/fast | 632.647 | 633.072 | 632.638 | 632.437 | +0.015 |

The final replay missed func/slow at `g_stage[2].product[159]` (1.18 ps
beyond a scene move of 0.009 ps) and one marker. The repair backed off five
lines (a buffer removal with its reroute, a resize and two swaps), which
brought func/slow back above its start, but the repaired replay missed
test/fast at `m_data[25]`, 0.21 ps down against a move of 0.015 ps in its
own no-edit reroute, and kept the marker.

    reclaim: final replay still fails (m_data\[25\]$_DFFE_PP_/D setup slack 632.437 bar 632.647; 1 routing or placement faults); delivering the last passing list

`m_data[25]` has no edited cell or rerouted net in its cone. With the
keep-out its trunk no longer gains coupling (the ninth run's round 1 lost
2.2 ps there, this run's final replay 0.009 ps), but a list that differs by
five lines moved it 0.2 ps, which is the miss of known issue 24.

The marker is the same in both replays and in the final list's no-edit
reroute, and it is the eighth run's:

    violation type: Corner Spacing
        srcs: net:clknet_leaf_5_pix_clock net:net9643
        bbox = (89.2000, 121.5540) - (89.2030, 121.5720) on Layer M2

No line names `net9643`. The route left a marker between it and the held
wire of `clknet_leaf_10_pix_clock` (M3, 91.854 um, 127.342 um), the repair
rerouted the net with that wire blocked wider, and the net then took the
corner of the other leaf wire, where nothing was blocked. The start's own
count was 0, so the marker counts as new.

## 2 Repair passes

The repair now runs again on its taken result where markers between held
and routed nets are left, with the earlier markers of the same nets still
blocked, up to `route.repair_passes` passes (datasheet, section 7.4). Run
as a separate session on the final replay's repaired database with the two
markers of `net9643`, `tcl/repair.tcl` rerouted that one net beside 4
blockages in about 9 minutes at 16 GB, and the session's check found 0
markers.

That database (`build/imgpipe/repair-pass2`, not a run's delivery) was
judged by signoff in a fresh process (`--only
timing,power,placement,routing,equiv,electrical`) against the final list's
no-edit reroute (`--only timing`), and `scripts/bars.py` gave the lines
below.

| Figure | Start | Final replay and pass 2 | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 87,067.0 (-44.0%) | met |
| func/SS setup WNS (ps) | 49.9 | 48.7 (no-edit move 0.0) | missed |
| func/FF setup WNS (ps) | 371.2 | 371.1 (no-edit move 1.5) | met |
| test/SS setup WNS (ps) | 104.6 | 114.2 | met |
| test/FF setup WNS (ps) | 636.0 | 636.0 | met |
| TNS, every scene | 0 | 0 | met |
| worst hold (ps) | 5.3 | 3.6 | met (no violation) |
| slew pins over their limit that the start's are not | | 0 | met |
| cell area (um2) | 7,339.83 | 7,240.85 | met |
| signoff placement, routing, equiv | pass | pass | met |

Signoff's routing check passed. The func/SS miss is the final replay's own,
which the run's repair backs off as it did here.

A `reclaim replay` of the final list with the binary and scripts of the
change was started to compare its database with that of the separate
session. Its first repair pass was killed by the kernel for memory, because
the four-stage block's stock route had been started beside it, and the
session kept the unrepaired route with `repair_failed 1` and 45 markers,
as the datasheet gives. It was not run again.

## 3 Not done

The run was not repeated with the repair passes, since a full-size run
takes about three hours, and no replay with them finished at full size. No whole-die DRC was run on either replay. The
repaired replay's `m_data[25]` miss is not addressed.
