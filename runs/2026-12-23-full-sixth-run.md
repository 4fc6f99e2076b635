# Full-size image pipeline: sixth reclaim run, guards per endpoint

The sixth run on the frozen full-size start used the binary and scripts of
commit 46318b3: guards per endpoint from the no-edit reroute of every net
(`runs/2026-12-23-noise-start.md`, common guards 12 and 5 ps), the final
judgement by each scene's own no-edit move and each endpoint's own move,
the revert loop that doubles its reverts and blames registers on shared
clock nets, and the tree programme that times rise and fall apart. It ran
with one round, beside two full-size stock flows, a CI run and signoff
(load 20 to 27 on 15 cores), so its times are long. It did not deliver: the
final replay failed, its one repair failed as well, and the run was
stopped when its rerun rule began a second pass.

## 1 What happened

The phases are given in the table below, from the run's log and the ECO
sessions' `eco.tsv`.

| Phase | Figures | Wall time |
|---|---|---:|
| Passes | trees 4 batches, hold cells 1, cell options 18; 10,355 lines | 44.5 min |
| Round 1 ECO | 8,655 nets; legalize 513 s, route 1,814 s, repair 1,288 s with one DRT-1231 retry; 66 markers to 39 | 65 min |
| Start's own count | no-edit session: 17 markers, 0 after its repair | 22 min |
| Round 1 verdict | 11 setup endpoints below their bar floor (worst 45.97 against 49.88 ps at func/SS), 39 routing faults; back-off to 9,866 lines | |
| Final replay | 7,691 nets; route 808 s, repair 945 s with one DRT-1231 retry; 38 markers to 2 | 34 min |
| No-edit reroute, after it | 9,289 nets; route 690 s, repair 677 s; 37 markers to 2; noise 22.6 ps setup, 10.6 ps hold | 25 min |
| Final verdict | 2 setup endpoints accepted within their noise; 4 slew misses, 2 routing faults | |
| Repair and its replay | back-off to 9,850 lines; route 829 s, repair 876 s with one DRT-1231 retry; 40 markers to 1 | 36 min |
| Repaired replay's verdict | 12 setup endpoints of the register read at test/SS below their bar floor, 1 routing fault | |

The no-edit session ran after the final replay's ECO session, as the
memory rule now requires at full size, and its repair was taken (the fifth
run's was killed for memory). The DRT-1231 retry inside each repair fell on
one pin each time, as in the fourth and fifth runs.

## 2 The final replay, judged by signoff

The final replay's database (9,866 lines, before the repair) was judged by
signoff 1.6d in a fresh process on timing and power, and the no-edit
reroute's database on timing, which gives each scene's allowance. The
figures are given in the table below, against the frozen start's fresh
signoff run.

| Figure | Start | Final replay | No-edit move |
|---|---:|---:|---:|
| Standard-cell leakage at TT (nW) | 155,610.8 | 88,354.2 (-43.2%) | |
| of it R / L / SL (nW) | 5,040 / 2,669 / 147,903 | 5,317 / 4,053 / 78,984 | |
| func/SS setup WNS (ps) | 49.9 | 51.1 | 0.1 |
| func/FF setup WNS (ps) | 371.2 | 370.3 | 2.0 |
| test/SS setup WNS (ps) | 104.6 | 109.5 | 2.5 |
| test/FF setup WNS (ps) | 636.0 | 636.0 | 0.0 |
| Setup TNS, every scene (ps) | 0 | 0 | 0 |
| Hold violations, every scene | 0 | 0 | |
| Worst hold func/FF, test/FF (ps) | 5.3, 5.3 | 7.9, 2.3 | |
| Slew pins over the limit that the start's are not | | 2 (`place8165/A`, `place8175/A`) | |

The leakage cut is well past the 20% bar, with every endpoint's guard no
smaller than its noise in the reroute of every net and the common guards at
12 and 5 ps. Timing was within the bars. The list still failed on two slew
pins and two routing markers, which the repair backed off.

## 3 Why the repair failed

The repair's replay routed the register-bus read paths of test mode
differently. Their endpoints rose by about 4.7 ps in the final replay, fell
by about 2.3 ps in the no-edit reroute, and fell by about 2.6 ps in the
repaired replay, as shown for three of the twelve below (test/SS setup
slack, ps; the scene's bar floor is its WNS, 99.188).

| Endpoint | Start | Final replay | No-edit reroute | Repaired replay |
|---|---:|---:|---:|---:|
| `u_regs.reg_rdata[7]` | 99.229 | 103.524 | 96.903 | 96.247 |
| `u_regs.reg_rdata[10]` | 100.256 | 104.973 | 97.930 | 97.649 |
| `u_regs.reg_rdata[15]` | 99.449 | 104.218 | 97.103 | 96.875 |

The repaired replay is judged against the noise that the no-edit reroute of
the first final list measured. Its scene WNS fell 2.94 ps against a move of
2.33 ps, and each endpoint fell 0.2 to 0.7 ps further than its own move,
so all twelve were misses. The same endpoints moved by 2.3 to 2.6 ps in the
no-edit reroute and in the repaired replay alike, which is reroute noise
that one no-edit sample did not quite cover; whether an edit lies in their
fan-in was not traced. The fix that follows is to judge a
repaired replay against a no-edit reroute of its own list's nets, measured
beside it, which costs one more session of about 25 minutes.

## 4 Not run

The delivered outputs were not written, because the run was stopped in its
rerun. The repaired replay's database was judged by signoff on timing,
power and placement only. Routing, equivalence, the whole-die DRC, the
protected-wire dump and a replay of the list were not run on either
database. The own-work figures per phase that the summary now gives were
added after this binary (commit 0e0efd8 and the one before it), so they are
taken here from the log.

## 5 The repaired replay, judged by signoff

The repaired replay's database (9,850 lines) was judged afterwards on
timing, power and placement: standard-cell leakage at TT 88,404.0 nW
(-43.2%), cell area 7,226.36 um2 against 7,339.83, no slew pin over its
limit that the start's are not, no hold violation, placement passed. Setup
WNS was 51.4, 370.7, 102.2 and 635.5 ps at func/SS, func/FF, test/SS and
test/FF, against the start's 49.9, 371.2, 104.6 and 636.0 ps; signoff's
no-edit moves were 0.1, 2.0, 2.5 and 0.0 ps, so test/FF's 0.5 ps fall is
beyond its measured move as well. Routing and equivalence were not run.
