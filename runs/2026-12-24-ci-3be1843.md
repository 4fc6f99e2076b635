# CI of 3be1843, with the setup pads

A clean clone of commit 3be1843 (the setup pads of 2b978aa, 1b1e5a9 and
3be1843) ran `.ci/run` with an empty HOME and the reduced start cached. Two
signoff runs of the eleventh full-size result shared the machine with it.
It passed every part in 1,327 s, 127 s past the 20-minute aim. The parts
are given in the table below.

| Part | Time (s) | Result |
|---|---:|---|
| frozen | 1 | passed |
| unit | 385 | passed |
| tcl | 618 | passed |
| start | 1 | passed |
| e2e | 667 | passed |
| replay | 406 | passed |
| protected | 1 | passed |
| signoff | 89 | passed |
| faults | 321 | passed |

The parts run side by side, so the times add to more than the wall time.
The end-to-end run on the reduced start now has `guard.setup_pad = 2.5`.
Its summary gives 8 endpoint and scene pairs under the pad, all 8 reached
with 5 faster swaps that add 7.2 nW, and the run passed at -51.1% by the
tool's own leakage figure. Every scene's setup WNS rose: func/SS from 67.9
to 74.7 ps, and the other three by 3.5 to 9.9 ps. CI was not timed on an
idle machine.
