# Full-size image pipeline: seventh reclaim run, reroute floor

The seventh run on the frozen full-size start used the binary and scripts
of commit 23fb407: the reroute floor by fan-in cone (datasheet 13.4), the
repaired list judged by a no-edit reroute of its own nets (17.3), and the
settings of the sixth run (guards 12 and 5 ps, raised per endpoint from
`runs/2026-12-23-noise-start.md`, one round). A first start with the
reroute floor of commit 4c8fa82, which judged each net by its own slack,
was stopped in its passes, because later spending could bring a kept
reroute onto a critical path.

The run shared the machine with a clean-clone CI run, the entropy coder's
signoff and baseline, and a user-guide walkthrough on the reduced block.
It was stopped during the repair of its no-edit reroute, by a script
that ended it when the machine's free memory fell to 2.5 GB beside the CI
run. It did not deliver.

## 1 What happened

The phases are given in the table below, from the run's log and the ECO
sessions' `eco.tsv`.

| Phase | Figures | Wall time |
|---|---|---:|
| Passes | trees 4 batches (3,731 lines), hold cells 1, hold pads 0, cell options 17; 10,024 lines | 21 min |
| Round 1 ECO | 7,123 nets; legalize 247 s, route 1,380 s, repair 993 s with one DRT-1231 retry; 57 markers to 34 | 45 min |
| Start's own count | no-edit session: 0 markers after its repair | 22 min |
| Round 1 verdict | 2 setup endpoints below their bar floor at func/SS (worst 45.42 against 49.88 ps), 4 slew pins, 34 routing faults; back-off to 9,681 lines | |
| Final replay | route and repair: 36 markers to 2 | 37 min |
| No-edit reroute of the final list | started after the replay's ECO session; stopped | |

The passes declined 3,786 candidates with reason `reroute_floor`. Against
the sixth run's list, the passes kept 4,386 swaps against 3,722 and 2,595
resizes against 3,213, 1,534 buffer removals against 1,724 and 96
insertions against 108.

## 2 The final replay by the tool's timing

The final replay's timing, read from the run's own dumps before its
verdict, is compared with the start in the table below (ps).

| Scene | Start WNS | Final replay WNS | Setup endpoints below bar | Worst hold |
|---|---:|---:|---:|---:|
| func/SS | 49.877 | 50.893 | 0 | 30.98 |
| func/FF | 371.157 | 371.005 | 2 (`u_proc.kernel[379]`, `[380]`, 0.15 and 0.13 below) | 7.81 |
| test/SS | 99.188 | 106.036 | 0 | 30.98 |
| test/FF | 632.647 | 632.641 | 0 (within 0.01) | 2.56 |

The register-read endpoints of test/SS, whose moves failed the sixth run's
repair, are now 6.8 ps above the start, since no net of their cones was
rerouted. The two func/FF endpoints are 0.15 ps below their bar floor and
pass only if the no-edit reroute moves them as far, which was not measured.
TNS is zero in every scene and no hold endpoint fails.

The final replay still fails on electrical and routing. Four pins are new
slew misses at SS: `place8145/A` at 353.3 ps, `place8146/A` at 336.8 ps,
`_78971_/Y` at 336.7 ps and `u_proc.g_stage[1].u_stage.read_current[9]`
D at 340.6 ps, against the 320 ps limit. They lie on a wire-repeater chain
from which the list removes repeaters, as in the fifth and sixth runs
(`place8165`, `place8175` there). The route model's slew on such long nets
is below what extraction gives by more than the 16 ps margin. Two routing
markers stayed after the repair, against none at the start.

## 3 Fix that follows

The repair would back off the chain and the two markers' edits, and the
repaired replay would be judged by its own no-edit reroute (section 17.3).
The recurring slew misses point at the removal of placement repeaters on
long nets, whose slew the route model underestimates; a margin for such
nets, or their removal only where the estimate keeps the margin of the
measured slew noise, is the next change. The saving was not measured by
signoff, because the run did not write a result and its final database was
not judged before it was stopped.

## 4 Not run

The no-edit reroute, the final verdict, the repair, the repaired list's
no-edit reroute and the outputs were not reached. Signoff, the whole-die
DRC, the protected-wire compare and a replay of the list were not run on
any database of this run.
