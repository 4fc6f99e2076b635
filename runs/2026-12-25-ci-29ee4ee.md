# CI of 29ee4ee, with the Tcl tests in a lane of their own

A clean clone of commit 29ee4ee ran `.ci/run` with an empty HOME and the
reduced start cached. A signoff run of the entropy coder's start (two
cores, up to about 5 GB) shared the machine with it. It passed every part
in 18 minutes 39 seconds, under the 20-minute aim. The Tcl tests now run
side by side in a lane of their own (commit eb2f38a), so the lane of the
crate's tests and faults no longer waits for them. The part times are
given in the table below.

| Part | Time (s) | Result |
|---|---:|---|
| frozen | 1 | passed |
| unit | 397 | passed |
| tcl | 538 | passed |
| start | 1 | passed |
| e2e | 692 | passed |
| replay | 423 | passed |
| protected | 1 | passed |
| signoff | 108 | passed |
| faults | 437 | passed |

The parts run side by side, so the times add to more than the wall time.
The end-to-end run cut the reduced block's standard-cell leakage at TT by
51.1% by the tool's own figure (28,862.4 to 14,110.2 nW), the same as at
3be1843, with round 1 taking 493 s, 477 s of it in routing. The lane of the
start, end-to-end run and replay (about 1,116 s) now sets the length. CI
was not timed on an idle machine.
