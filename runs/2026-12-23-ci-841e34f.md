# CI on a clean clone: commit 841e34f

`.ci/run` on a clean clone of main with an empty HOME and the reduced start
in the cache. The machine was far from idle: the sixth full-size reclaim
run (its round 1 with its repair), two full-size stock flows and a signoff
run shared it, at a load of 20 to 27 on 15 cores. The times are therefore
not a measure of CI on an idle machine.

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 1 | 881 | 190 | 2 | 1,280 | 717 | 2 | 171 | 609 | 2,002 |

Every part passed. The end-to-end run kept 1,251 lines (-49.4% by the
tool's summary). This commit runs the reduced block's no-edit reroute
beside its round's ECO session (`run.round_noise`), and since the round
passed with the final list, its noise served the final judgement and no
session followed the round:

    reclaim: round 1: 1251 lines, passed
    reclaim: the no-edit reroute beside the last round serves as the final noise
    reclaim: no-edit reroute of 706 nets: noise 10.256 ps setup, 9.335 ps hold

The round's route took 560 s and its repair 315 s, and the no-edit
session's 463 and 336 s beside it, against 202 and 173 s for the round's
route and repair on the idle machine of the earlier record
(`runs/2026-12-23-ci-2619362.md`). The summary of this commit read its own
work as 0 s, because both sessions' routing was subtracted from one wall
time; commit 0e0efd8 counts a session beside another only for the time by
which it outlasts it.

An earlier clean clone of 2b82a44, with the round's no-edit reroute on by
default, failed the unit part: 23 scripted specification tests that count
each session saw the extra session. The reroute beside the round was then
put behind the `run.round_noise` setting, off by default.

## A run of 7d750bd

A clean clone of 7d750bd (the same code with the accounting of 0e0efd8)
passed every part in 19.2 minutes, after the full-size run had been
stopped, with a stock flow and a whole-die DRC sharing the machine:

| Part | frozen | unit | tcl | start | e2e | replay | protected | signoff | faults | whole |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 0 | 460 | 135 | 1 | 721 | 429 | 0 | 112 | 386 | 1,153 |
