# CI on the reduced start of 404b0d1: markers by identity, a fanout row read, and a pass in 81 minutes under load

Three clean clones ran `.ci/run` with an empty HOME on the reduced start
built from the inputs of 404b0d1 (`runs/2026-12-25-ports-rebuild.md`),
which each found in the cache. All three ran beside the full-size and
four-stage stock flows in their global and detailed routes, and the third
beside two full-size sign-off runs as well. The first two ran only some of
the parts, named below, through a `CI_PARTS` given in the clone's own copy
of `.ci/run`.

## 1 Clone of ef7d36f: the ECO session timed out

Parts start, e2e, replay, protected and signoff. Round 1's ECO session
routed for 10.5 minutes and left six markers between a held clock net and
another net, three of them shorts on M2 beside `proc_clock` leaf wires:

    M2 15418 37980 15647 37998 clknet_leaf_9_u_imgpipe.proc_clock {{u_imgpipe.u_proc.frames_next\[4\]}}
    M2 42223 25290 42377 25308 clknet_leaf_29_u_imgpipe.proc_clock _06062_
    M2 45571 25290 45725 25308 clknet_leaf_29_u_imgpipe.proc_clock _02095_

The first repair pass removed the three M3 markers in 10 minutes, and the
second was still working on the three shorts when the session passed the
1,800 s time-out of `tests/cases/imgpipe_ci.toml`:

    reclaim: the ECO session took longer than 1800 s; see .../rounds/round_1/eco/eco.log

The time-out was set back to the tool's default of 3,600 s (commit
84fa317). It guards against a session that hangs, and CI's own limit is
180 minutes.

## 2 Clone of d81798d: stopped for memory

Parts unit, tcl, start, e2e, replay, protected and signoff. Round 1 took
43 minutes (route 978 s, two repair passes 1,226 s), ended with the same
three shorts and passed the back-off its three routing faults:

    reclaim: the start has 0 DRC markers
    reclaim: round 1: 1021 lines, 3 routing or placement faults

The start's own check found no marker, so under the rule of datasheet
section 7.4 all three were new. During the final
replay the machine had 2 GB free beside the two detailed routes, and the
no-edit session's repair was lost. The clone was stopped by hand to keep
the routes, so it judged nothing further.

## 3 Clone of 7933692: every part passed

The whole of `.ci/run`. The parts and their times are given below
(seconds; they run in lanes, and the clone took 81 minutes from start to
end).

| Part | Seconds | Result |
|---|---:|---|
| frozen | 4 | passed |
| unit | 1,168 | passed |
| tcl | 1,534 | passed |
| rtl | 229 | passed |
| start | 2 | passed (cached) |
| e2e | 3,892 | passed |
| replay | 857 | passed |
| protected | 2 | passed |
| signoff | 398 | passed |
| faults | 808 | passed |

Round 1 again ended with the three shorts, and the back-off reverted 14
lines with reason `backoff_route`: the resizes of `_12706_`, `_16392_` and
`_15194_` from XOR2x2 to XOR2x1, each 0 um from its short, and 11 resizes
whose pin access was lost beside held wires, 9 of them to XOR2x1 or
XNOR2x1. These cells have a signal pin on M2, where the clock leaf wires
are held. The final replay left
the three M3 markers, which its repair removed, and it passed. By the
tool's summary the run cut standard-cell leakage at TT by 35.1% (32,455.2
to 21,070.8 nW) with 1,007 lines, and every scene's setup WNS rose (func/slow
112.2 to 116.3 ps):

    round 1                                   2574        35      2539          0
    final replay and no-edit reroute           984        24       960          0

The replay of the list on a fresh start gave the run's own database
("replayed 1007 lines: 0 DRC markers, 0 rerouted nets without a wire, 0
protected nets changed"). Signoff passed the result's timing, placement,
routing, equivalence and frozen checks in a fresh process with no pending
row: the short and the fanout pin that the result of e8a5a9d had shown
(`runs/2026-12-25-ci-e8a5a9d.md`) did not occur, and their rows were taken
out of `signoff/pending` before this clone. The frozen-pin check failed on
the moved pin, as it must.

The reduction is smaller than the 47.6% of e8a5a9d on the start of
52ae187, with 1,007 lines kept against 1,237. This start was built with the
second setup repair and has 32,455 nW at TT by the tool's figure against
29,878 nW, so the two runs start from different layouts. Why fewer lines
were kept was not traced.

## 4 Not checked

No clone ran on an idle machine, so the 81 minutes say nothing about the
20-minute aim except that it is missed under this load. signoff's power
check is not among CI's checks, so the 35.1% is the tool's figure.
