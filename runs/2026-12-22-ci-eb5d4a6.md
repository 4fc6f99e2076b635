# CI on a clean clone: commits eb5d4a6 and 4706744

`.ci/run` on a clean clone of main with an empty HOME, on this machine,
with the reduced start taken from the cache under `/var/cache/alotau-pwr`
(built on four cores in 691 s the same day, `stage_times.tsv`: route 333 s
and global route 160 s of it). A full-size reclaim run shared the machine.

## eb5d4a6: failed on a stale pending row

The times of the parts are given below (`build/ci/parts/*.time`).

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 1 | 349 | 66 | 1 | 963 | 403 | 1 | 174 | 313 | 1,683 |
| Result | pass | pass | pass | pass | pass | pass | pass | fail | pass | fail |

The end-to-end run kept 1,245 lines in 14 batches (passes 111 s), and
round 1 passed the tool's checks. The no-edit reroute of 695 nets measured
10.262 ps of setup and 3.134 ps of hold noise, inside the 12 ps and 5 ps
guards, so the run was not made again. The tool's summary of the result:

| Figure | Start | Result |
|---|---:|---:|
| Standard-cell leakage at TT (tool, nW) | 28,862.4 | 14,589.5 (-49.5%) |
| Cell area (um2) | 1,193.34 | 1,186.75 |
| func/slow setup WNS (ps) | 67.9 | 69.1 |
| func/fast worst hold (ps) | 9.0 | 9.0 |
| Setup TNS, hold, slew, cap violations, every scene | 0 | 0 |

Edits kept: swap 924, resize 242, remove_buffer 44, insert_buffer 4,
reroute 31.

Signoff in a fresh process passed placement, equiv, parasitics,
electrical, slack, corners, routing, exceptions, constrained, clocks and
sdc on the result, and failed the run only because `signoff/pending` still
held a routing row for markers beside held clock wires that this result no
longer has ("nothing fails under the pending row ...: remove the row").
The same part, run again in that clone with the row removed, passed.
signoff's power check is not among CI's checks, so the leakage cut above
is the tool's own figure, not signoff's.

## 4706744: the row removed

Commit 4706744 removes the row. Its clean-clone run is given below.

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 0 | 373 | 90 | 1 | 1,198 | 554 | 1 | 123 | 279 | 2,034 |
| Result | pass | pass | pass | pass | pass | pass | pass | pass | pass | pass |

Every part passed and `.ci/run` exited 0 after 34 minutes, with the
full-size run's passes and ECO route on the same machine. The end-to-end
run gave the same list, leakage figures and noise as that of eb5d4a6.
