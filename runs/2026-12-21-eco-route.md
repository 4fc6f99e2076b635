# Reduced image pipeline: shorts under held wires, and ECO route time

Runs of the ECO session on the reduced image pipeline start (17,633
instances, 9,233 nets) with one change list of 1,546 lines from `reclaim
run` (972 Vt swaps, 518 resizes, 28 buffer removals, 3 insertions, 25
reroutes), three router threads on a machine loaded by other work. Every
database was judged by signoff's routing check in a fresh process.

## What happened

The round's own report was clean, while sign-off found shorts between
rerouted signal nets and held clock wires:

    route_violations 0          (eco.tsv of the round, router's count)
    seconds_route    888.9

    fail shorts: 9 shorts: _02168_ to clknet_leaf_45_u_imgpipe.proc_clock on V2 at 11.349 10.719 um,
      _00985_ to clknet_4_10_0_u_imgpipe.reg_clock on M2 at 13.113 32.049 um, ... and 4 more
    fail rules/Corner_Spacing/M3: 2 ... _06596_ and clknet_leaf_2_u_imgpipe.proc_clock at 20.223 24.096 um
    fail rules/Lef58EolKeepOut/M2: 3 ... _05237_ and clknet_leaf_30_u_imgpipe.proc_clock at 49.563 19.899 um

The earlier integration database showed the same pattern (2 shorts and 3
corner-spacing markers, all beside held clock wires).

## Cause

Each short is the pin of a resized cell lying under a held wire of another
net. The new masters have an input pin on M2 where the old ones had M1
only (XNOR2x2 to XNOR2x1 puts a 0.46 um M2 bar on pin A, for example), and
the legalizer placed or kept the cell under an M2 clock wire. The held wire
is special wiring and the pin is part of a placed cell, so the router can
move neither and does not check the two against each other. Its count
stayed at zero. The session listed exactly these nine pins once the test
was added:

    blocked_pins  {_10193_/B _03643_ clknet_leaf_30_u_imgpipe.proc_clock M2 50788 16650 51017 16668} ...

The spacing markers lie between patches or vias of rerouted nets and the
vias of held wires. The router misses these too: on the gcd fixture with
every untouched wire held, the router reports no violation and the check
below finds three corner-spacing markers between the one rerouted net and
held neighbours. The held shapes near the five markers of the earlier
database were read back and match the wires' paths, vias and patches
there, so the faults do not come from shapes recreated wrongly.

## Fix

The session now tests the pins of every new, resized or changed cell
against the held metal before the route and lists overlaps as
`blocked_pins`. After the held wires are put back and the database is
written, it runs `drt::check_drc` over the whole die in a fresh OpenROAD
session. The checker gives false markers where a tile's edge parts a via
from its wire, so it runs with tiles of 63 and 79 rows and keeps the
markers that both passes show. Those markers, not the router's, are
`route_violations` and `drc.rpt`, and they are listed with their nets and
boxes as `drc_markers` in `eco.tsv`. The router's own report moved to
`route.rpt`. A check that cannot run stops the session with exit code 1.

On the failing round's database the check kept exactly sign-off's 15
markers (9 shorts, 2 corner spacing, 3 end-of-line keep-out, 1 metal
spacing) in 101 s on one thread. On the start it keeps none (the single
17 um pass there shows 20 false markers, all gone at 21.3 um, as in
sign-off's own tiles).

A whole `reclaim run` with the fixed session then backed off the edits
beside the markers:

    reclaim: round 1: 1546 lines, 14 routing or placement faults
    final replay: 1444 lines, blocked_pins empty, router_violations 0, route_violations 3

Sign-off's routing check on the final replay's database found no short and
the same three markers that the session reported:

    fail rules/Corner_Spacing/M3: 3 ... _00774_ and clknet_2_1__leaf_u_imgpipe.proc_clock at 39.915 17.611 um,
      _06596_ and clknet_leaf_2_u_imgpipe.proc_clock at 20.223 24.096 um,
      clknet_leaf_22_u_imgpipe.proc_clock and net796 at 46.827 44.724 um

The back-off declined 98 edits with reason `backoff_route` (resizes near
the markers, XNOR2x1 among them), and the run delivered the final replay
with 49.0% less standard-cell leakage and no setup or hold loss in its own
timing. Two of the three markers were already in the round, and the
no-edit reroute of the same 1,052 nets shows them too, among its own four:

    no-edit reroute: route_violations 4
      {Corner Spacing} M3 20214 24094 20232 24097 {net:_06596_ net:clknet_leaf_2_u_imgpipe.proc_clock} ...

They come from rerouting those nets beside held vias, not from any edit,
so no back-off can mend them. The crate judged the final replay against
the no-edit reroute's four markers, not against the start's none, and
passed it.

## Route time

The route time of the same list is split in the table below (times in
seconds, violations after each pass in parentheses).

| Step | Before | After (stock schedule, check) | Stepped schedule (dropped) |
|---|---|---|---|
| pin access, all instances | 166 | 176 | 183 |
| pass 0, keeps every wire | 255 (842) | 234 (842) | 242 (842) |
| pass 1 | 240 (184) | 224 (184) | 361 (211), near markers only |
| pass 2 | 118 (175) | 115 (175) | 112 (0) |
| pass 3 | 92 (4) | 99 (4) | - |
| pass 4 | 7 (0) | 6 (0) | - |
| whole route phase | 889 | 867 | 910 |
| check after the route | - | 44 | 39 |
| router's count / check's count | 0 / not run | 0 / 15 | 0 / 15 |
| sign-off routing | 9 shorts, 6 spacing markers | the same 15 markers | not run |

The back-off list's final replay took 945 s to route and 37 s to check,
with 3 markers, and sign-off found the same 3.

The list reroutes 1,245 of 9,233 nets, because a resize reroutes every net
of its cell and the legalizer moved 295 cells. The router keeps every
existing wire in its first three passes and reroutes only nets without a
wire, but each of those passes covers the whole die and rips up what the
pass before routed. Stepping the router (one pass that keeps wires, then
repair passes only near markers) did not help: the first repair pass over
842 markers took longer than the stock pass it replaced, and the total was
the same. It was dropped.

Pin access is now copied to new and resized cells from an unchanged cell
of the same access class (master, orientation, offset to the tracks), and
a swapped cell takes the access point at the place of its old one, so the
router can skip pin access. On this list 879 of the 972 swapped cells found
such a peer, 83 had no peer of their class and 10 no peer at the same
place, so pin access was still computed for all instances and nothing was
saved. On the gcd fixture's two-edit list the copy applied. A no-edit
reroute changes no cell, so it now keeps the stored access of every
instance: the run's no-edit reroute of 1,052 nets took 569 s to route with
no pin access step, against 867 to 945 s for the edited sessions of about
the same nets, of which pin access was 176 s.

## Not checked

The delivered database still fails sign-off's routing check on three
corner-spacing markers beside held clock wires. The router's miss of
spacing to held vias has no fix yet. The speed-up asked for was not
reached: the route phase of this list is still about 15 minutes on three
loaded cores, and the full-size block has not been run. The shapes of the
held wires were read back only near the markers. The crate reads the
check's markers from `drc.rpt` as before; the nets in `drc_markers` and
the `blocked_pins` are not yet used for back-off. One `reclaim replay` of
the list ended with the session's exit code 1 after its last line
(`done: 15 violations`) and left no folder to show why; the same list run
directly with the later script, and the three sessions of the later run,
exited with 0. With
every untouched wire held (`route.hold = all`) the gcd test now fails on
the three corner-spacing markers above.
