# Full-size image pipeline: no-edit reroute of every net a run may reroute

Guards per endpoint (datasheet, section 13.1) take each endpoint's noise
from a no-edit reroute of every routed signal net that is not protected.
This record gives that reroute on the frozen full-size start, which the
sixth full-size run read through `guard.endpoint_noise`.

## 1 Run

The change list held one `reroute` line for each of the 54,223 routed,
unprotected signal nets that join two or more pins, with the start's
fingerprint, and was replayed with no edit by the binary and scripts of
commit 1dc4e2d:

    reclaim replay --no-edits flow/imgpipe/reclaim.toml changes.tsv out

`reclaim noise`, which writes the same list and then replays it, was
written later (commit ce3af2a), so the list came from a
one-off OpenROAD script that left out the run's 1,143 protected nets, and
`noise_endpoints.tsv` was written afterwards from the start's and the
replay's endpoint dumps by a one-off script with the same rule (moves of
more than 0.01 ps either way). Neither script is committed; `make
noise-start-full` now makes both files with `reclaim noise`.

The session's phases, from its `eco.tsv`, are given in the table below.

| Phase | Read | Edit | Route | Write | Check | Repair | Extract |
|---|---:|---:|---:|---:|---:|---:|---:|
| Seconds | 23 | 5 | 1,056 | 2 | 69 | 379 | 17 |

The whole command took about 44 minutes, the start's dumps and the timing
of the four scenes included, beside two full-size stock flows and a reclaim
run. The detailed route left 138 markers (`markers_before_repair`), and its
repair session was killed by the kernel for memory after 379 s, so the
noise was measured on a database that keeps those markers. Its timing is
what the guards take. The no-edit session of a run now runs again when its
repair fails (section 17).

## 2 Noise

The scene figures from `noise.json` are given in the table below, in ps.
Setup and hold are the largest loss of one endpoint, as this binary wrote
them; scene WNS and TNS are the timer's.

| Scene | Setup loss | Hold loss | WNS start | WNS after | TNS start, after |
|---|---:|---:|---:|---:|---:|
| func/slow | 28.9 | 17.2 | 49.9 | 50.7 | 0, 0 |
| func/fast | 22.9 | 6.9 | 371.2 | 375.8 | 0, 0 |
| test/slow | 28.9 | 17.2 | 99.2 | 86.4 | 0, 0 |
| test/fast | 22.9 | 6.9 | 632.6 | 632.1 | 0, 0 |

Each endpoint that the file names is counted in the table below by the size
of its move, either way.

| Scene | Setup up to 1 ps | 1 to 3 | 3 to 6 | 6 to 12 | over 12 | Hold over 5 ps |
|---|---:|---:|---:|---:|---:|---:|
| func/slow | 2,841 | 2,925 | 1,850 | 952 | 247 | 104 |
| func/fast | 4,202 | 2,678 | 1,240 | 498 | 174 | 21 |
| test/slow | 2,740 | 2,938 | 1,926 | 1,003 | 208 | 126 |
| test/fast | 4,136 | 2,795 | 1,211 | 479 | 174 | 21 |

The file names 8,792 to 8,815 of the 9,242 endpoints in each scene; the
others moved by 0.01 ps or less. Of the 1,197 func/slow endpoints within 120 ps of
setup slack, 14 moved by more than 12 ps.

## 3 Against the fifth run's own no-edit reroute

The fifth run's no-edit reroute of its final list (8,906 nets,
`runs/2026-12-23-full-fifth-run.md`) was compared endpoint by endpoint with
the guards that this file gives (the larger of 12 ps and the move here for
setup, of 5 ps and the move here for hold). In func/slow 169 endpoint
figures moved further in the fifth run's reroute than their guard, by up
to 11.2 ps, and 138 in func/fast by up to 10.8 ps. A reroute of every net
therefore does not bound each endpoint's move in a reroute of fewer nets,
and the run measures and reports its own (`guards.below_noise`).
