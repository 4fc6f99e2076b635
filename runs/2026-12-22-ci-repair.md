# CI on a clean clone: commits af974d5, 409914e and 88a8e05

`.ci/run` on clean clones of main with an empty HOME, on a new machine
(15 cores), with the reduced start built into the cache under
`/var/cache/alotau-pwr` the same day in 765 s on four cores. The fourth
full-size reclaim run shared the machine throughout, and the runs of
409914e and 88a8e05 overlapped by about five minutes.

| Commit | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| af974d5 (s) | 1 | 286 | 88 | 1 | 891 | 427 | 1 | 204 | 223 | 1,543 |
| 409914e (s) | 1 | 345 | 108 | 1 | 1,077 | 448 | 1 | 109 | 238 | 1,767 |
| 88a8e05 (s) | 1 | 359 | 106 | 1 | 1,122 | 508 | 1 | 111 | 314 | 1,947 |

Every part passed in all three. The end-to-end run of 88a8e05 kept the
same 1,245 lines as that of eb5d4a6 and gave the same figures by the
tool's summary (28,862.4 to 14,589.5 nW, -49.5%; area 1,193.34 to 1,186.75
um2; no timing loss in any scene), and its no-edit reroute of 695 nets
measured 10.262 ps of setup and 3.136 ps of hold noise. The repair
session, now clearing the stored pin access and stopping after six
iterations, ran in round 1 (3 markers) and in the no-edit reroute (4
markers), and both repaired databases were taken (`eco.tsv`,
`repair_taken 1`). No repair stopped on DRT-1231 here, so its retry is
exercised only by the full-size run and by the gcd checks that drive
`repair.tcl` directly (part tcl).
