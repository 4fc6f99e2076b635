# CI of 9a9d3cb, with the repair passes

A clean clone of commit 9a9d3cb (the repair passes of 3c1e22a and its
record) ran `.ci/run` with an empty HOME and the reduced start cached, beside
a sign-off of the four-stage start on two cores. It passed every part in
1,244 s, 44 s past the 20-minute aim. The gcd Tcl part now holds the repair
pass test, whose four ECO sessions take about 8 minutes. The parts are
given in the table below.

| Part | Time (s) | Result |
|---|---:|---|
| frozen | 1 | passed |
| unit | 349 | passed |
| tcl | 575 | passed |
| start | 1 | passed |
| e2e | 588 | passed |
| replay | 378 | passed |
| protected | 1 | passed |
| signoff | 86 | passed |
| faults | 317 | passed |

CI was not timed on an idle machine.
