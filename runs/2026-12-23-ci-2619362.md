# CI on a clean clone: commit 2619362

`.ci/run` on a clean clone of main with an empty HOME, with the reduced
start in the cache under `/var/cache/alotau-pwr`. The fifth full-size
reclaim run shared the machine (its passes, with four timing workers). In
this commit the planted faults run beside the end-to-end run, after the
crate's tests, once the reduced start is in the cache, instead of after
the result's sign-off.

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 1 | 299 | 86 | 1 | 872 | 398 | 1 | 89 | 293 | 1,272 |

Every part passed. The whole run took 21.2 minutes against 26 to 32
minutes for the last three commits (`runs/2026-12-22-ci-repair.md`), since
the faults (293 s) no longer follow the replay. The critical path is now
the end-to-end run followed by the replay (1,270 s). The faults first ran
the `check` (46 s) and `signoff-sdc` (67 s) checks on a clean copy, which
the end-to-end run and the result's sign-off had proved in the earlier
order, and then caught every row:

    F2  unit         caught  53
    F3  unit         caught  21
    F5  tcl          caught  19
    F6  check        caught  21
    F6  signoff-sdc  caught  66

The end-to-end run kept the same 1,245 lines as the runs of eb5d4a6 and
88a8e05, with the same figures by the tool's summary (28,862.4 to 14,589.5
nW at TT, -49.5%; area 1,193.34 to 1,186.75 um2; setup WNS and TNS and
worst hold no worse in any scene). Its no-edit reroute of 695 nets measured
10.262 ps of setup and 3.136 ps of hold noise, inside the 12 ps and 5 ps
guards, so the new rerun rule (datasheet, section 13.1) was not exercised
here.

## A second run, on the records commit after it

`.ci/run` on a clean clone of the README commit that followed the fifth
full-size run (the same code and scripts as 2619362), with nothing else
running on the machine, passed every part in 27.5 minutes:

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 1 | 323 | 88 | 1 | 1,052 | 597 | 1 | 134 | 345 | 1,653 |

The end-to-end run kept the same 1,245 lines and measured the same noise.
Its round's route took 202 s and its repair 173 s, and the replay's route
297 s and its repair 255 s, against 204 and 164 s, and 199 and 167 s, in
the earlier run of the same list, so CI time still varies by several
minutes with the ECO routes. Whether the faults beside the end-to-end run slow its routes was
not measured.
