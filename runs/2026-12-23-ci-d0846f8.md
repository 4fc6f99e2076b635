# CI of commit d0846f8: reroute floor on the reduced block

A clean clone of commit d0846f8 ran `.ci/run` with an empty HOME, beside
the seventh full-size run's final replay and no-edit reroute for its first
17 minutes. Every part passed in 24.4 minutes, as the table below gives.

| Part | Seconds | Result |
|---|---:|---|
| frozen (both manifests) | 1 | passed |
| unit | 545 | passed |
| tcl | 196 | passed |
| start (cached) | 1 | passed |
| e2e | 945 | passed |
| replay | 519 | passed |
| protected | 1 | passed |
| signoff | 133 | passed |
| faults | 499 | passed |

The end-to-end run passed its one round and took the round's no-edit
reroute as its final noise. By the tool's own figures it kept 1,267 lines
and cut standard-cell leakage at TT from 28,862.4 to 14,472.2 nW (-49.9%),
with 0.6% less cell area, every scene's setup WNS at or above the start's,
no hold, slew, capacitance or fanout violation, and 958 candidates
declined with reason `reroute_floor`. The walkthrough of the user guide on
commit 4c8fa82, whose reroute floor judged each net by its own slack, cut
50.3% on the same start. signoff's power check is not among CI's checks,
so the leakage figure is the tool's.

An earlier clean-clone run of commit 42bf03c (the same code) was stopped
in its end-to-end part by a script that kept memory free for the
full-size run, and is not counted. The clean-clone run of commit 4c8fa82
passed every part in 31.5 minutes beside the seventh run's first start.
