# Reduced image pipeline, first round: electrical bar ceiling

Run of `reclaim run` on the reduced image pipeline start (17,691 instances,
800 ps processing clock) at commit 66a71e2, with the settings of
`tests/cases/imgpipe_ci.toml` pointed at the start of `make start-ci`, one
round, 2,000 edits a batch, three router threads on a loaded machine.

## What happened

The passes kept 1,597 lines in 16 batches (39 rebuilt trees, the rest Vt
swaps and downsizes). The ECO round routed cleanly and held every
protected net:

    lines            1597
    nets_rerouted    488
    route_violations 0
    protected_changed 0
    seconds_route    859.2

The round was then judged a failure:

    reclaim: round 1: 1597 lines, 252 slew, capacitance or fanout misses

Every miss was on a pin that already broke its limit at the start. The
stock flow's reset nets reach their flops at 485 ps against the 320 ps
slew limit of the slow corner, and after the round they read about 0.9 ps
more:

| Pin | Start slew (ps) | After round (ps) | Limit (ps) |
|---|---|---|---|
| u_imgpipe.u_proc.kernel[10]/RESETN | 484.608 | 485.498 | 320 |
| u_imgpipe.u_proc.kernel[22]/RESETN | 485.806 | 486.683 | 320 |
| place727/A | 484.782 | 485.680 | 320 |

## Cause and fix

The bar ceiling of section 13.2 held a violating pin to its start value
exactly, so drift that no back-off can mend failed the round, and the
final replay would have fallen back towards the empty list. The
requirement counts only new violations. From commit ef82bba a pin past its
limit at the start may drift by the margin (5% of the limit, or the
measured noise) after the reroute, while a pin that passed may still never
start to violate and the steps still never make a violating pin worse.

## Not checked

The round's figures are the tool's own timing. This run was stopped after
the round, so it has no final replay, noise figure or sign-off. The worker
timing of the reduced start had been compared with sign-off's just before
this run: without the mode variables of commit 66a71e2 the workers showed
218 hold misses at the slow corner that sign-off did not, because the
SDC's port budgets were read without the built clock tree.
