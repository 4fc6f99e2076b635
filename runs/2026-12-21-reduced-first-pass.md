# Reduced image pipeline: first passing run

Run of `reclaim run` at commit ef82bba on the reduced image pipeline start
of 16:12 UTC (17,691 instances, 800 ps processing clock, built before the
reset-net repair of commit fff6812), with the settings of
`tests/cases/imgpipe_ci.toml` pointed at that start, one round, 2,000
edits a batch and three router threads on a loaded machine. Figures in
the first part are the tool's own timing in its four scene workers.

## Result

The round passed first time, so the round's database is the delivered one,
and the no-edit reroute of the same 504 nets gave the noise below.

    reclaim: round 1: 1597 lines, passed
    reclaim: no-edit reroute of 504 nets: noise 3.223 ps setup, 3.523 ps hold

Standard-cell leakage at TT, before and after, is given in the table below.

| Vt | Before (nW) | After (nW) | Change |
|---|---|---|---|
| SL | 26,904.3 | 9,341.6 | -65.3% |
| L | 650.0 | 1,298.7 | +99.8% |
| R | 1,031.8 | 1,139.0 | +10.4% |
| Total | 28,586.1 | 11,779.2 | -58.8% |

Cell area stayed at 1,185.43 um2. No scene has a negative setup slack
before or after (the processing clock has a wide margin on the reduced
block), worst hold went from 39.6 to 34.0 ps in test mode at the slow
corner and is unchanged elsewhere, and the 343 slew misses of the start's
reset nets are neither more nor worse.

The kept edits were 1,378 swaps, 175 resizes, 20 buffer removals and 4
insertions in rebuilt trees, and 20 reroute lines. The tool's own work
took 380 s, routing 1,858 s (the round and the no-edit reroute) and
extraction 6 s.

## Sign-off of the result

The delivered database was judged afterwards by signoff in fresh
processes (`signoff run signoff/imgpipe_ci.toml --only routing` and
`--only timing,placement,equiv`, with `run` pointed at the result):

| Check | Result |
|---|---|
| slack (setup, hold, recovery, removal; both modes, both corners) | pass, 48 of 48 items |
| placement | pass |
| equiv (result against the synthesized netlist) | pass, 6 of 6 items |
| clocks, sdc, constrained, exceptions, corners, parasitics | pass |
| electrical | fail: the same 343 reset-net pins at 0.504 ns as the start, no other |
| routing | fail: 2 shorts and 3 corner-spacing markers, all beside held clock nets |

    fail shorts: 2 shorts: _00968_ to clknet_4_8_0_u_imgpipe.pix_clock on M2 at 39.825 50.409 um,
      _03643_ to clknet_leaf_30_u_imgpipe.proc_clock on M2 at 50.903 16.659 um

The ECO session's own router had reported no violation, so the shorts lie
against the held wires, which are recreated as special wiring for the
route. This stands as an open item in `signoff/pending` and in the
README's known issues.

## Not checked

Leakage here is the tool's own figure from the TT Liberty; signoff's power
check, which gives leakage per instance, was not run. The start this run
used was replaced by one with repaired reset nets, so frozen could not be
judged against it.
