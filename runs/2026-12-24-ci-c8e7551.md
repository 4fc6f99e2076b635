# CI of commit c8e7551: clock keep-out on the reduced block

A clean clone of commit c8e7551 ran `.ci/run` with an empty HOME and the
reduced start cached, while the flow's DRC deck ran on the full-size start
beside it (three KLayout processes, 2 to 3 cores). Every part passed in
17.3 minutes, as the table below gives.

| Part | Seconds | Result |
|---|---:|---|
| frozen | 1 | passed |
| unit | 377 | passed |
| tcl (three tests, keepout_gcd among them) | 136 | passed |
| start (cached) | 1 | passed |
| e2e | 623 | passed |
| replay | 413 | passed |
| protected | 1 | passed |
| signoff | 110 | passed |
| faults | 428 | passed |

The end-to-end run kept 1,268 lines, and its round 1 passed with the final
list. By the tool's own figures it cut standard-cell leakage at TT from
28,862.4 to 14,473.6 nW (-49.9%), with 0.6% less cell area, every scene's
setup WNS at or above the start's (test/slow 453.9 to 454.0 ps) and no hold,
slew, capacitance or fanout violation. signoff's power check is not among
CI's checks, so the leakage figure is the tool's.

The first version of the keep-out, which widened the held segment, was run
end to end on the same list outside CI: its final replay failed by 0.107 ps
at the test/slow WNS endpoint, its repair found nothing to revert, and the
run passed only after falling back and running again (README known issue
24).

An earlier clean clone of e703d92, the first on the new machine, built the
reduced start through the stock flow and passed in 29.9 minutes beside the
full-size start (`runs/2026-12-24-start-rebuild.md`).

A clean clone of f98184a, in which the three gcd Tcl tests share one
harness, passed every part in 16.9 minutes under the same conditions
(unit 367 s, tcl 147 s, e2e 615 s, replay 397 s, signoff 107 s, faults 425
s). Later commits change only documents and records.
