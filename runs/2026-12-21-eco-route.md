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

## Repair beside held wires (tried, not taken)

A repair step was tried for the markers that an ordinary net shares with a
held net. After the first check, the ordinary nets of those markers lose
their wires and are routed again in a fresh OpenROAD session on the written
database, with the held nets of the markers as ordinary wires and every
other held net held as before. The database is then checked again, up to
two passes. The ordinary net need not be one that the list reroutes: on
the image pipeline `_06596_` is neither rerouted nor protected, and the
router moved it during its own repair passes beside a held clock via.

Three things had to be worked around. A second `detailed_route` in the
same process does not read the design again and stopped with `[ERROR
DRT-0053] updateGCWorker cannot find frNet in DRWorker` on gcd, so the
repair route runs in its own process and the session reads the result back
for its tests and extracts it in a fresh session as well. The guides of the
held clock nets do not reach every pin (`[ERROR DRT-0218] Guide is not
connected to design for net clknet_leaf_22_u_imgpipe.proc_clock`), so they
are set aside during the repair, as for held nets. The stored pin access
has no points on pins of held nets (`[ERROR DRT-1231] Pin clkload53/A does
not have access point`), so it is computed afresh. The first full session
with the repair stopped on the DRT-0218 error after 16 minutes, and its
outputs were removed as for any failed session.

The repair was measured on gcd in the session itself and on the image
pipeline by running the same repair step on the database that the earlier
session of the 1,546-line list delivered (15 markers), with its
protected nets held, then checking it and running sign-off's routing
check on it in a fresh process. The results are given in the table below (times in
seconds on three threads).

| Case | Markers before | Markers after | Protected wires moved | Repair time | Sign-off routing |
|---|---|---|---|---|---|
| gcd, every untouched wire held | 3 corner spacing | 0 | 0 | 18 to 22 | not run |
| image pipeline, router's full schedule | 15 (9 shorts, 6 spacing) | 9 (8 shorts, 1 corner spacing) | 1 (`clknet_leaf_30_u_imgpipe.proc_clock`) | 982 | the same 9 |
| image pipeline, three passes (kept) | 15 (9 shorts, 6 spacing) | 13 (9 shorts, 4 at `_05237_`) | 0 | 684 | the same 13 |

The repair time covers the repair session alone. Each check after it took
43 to 44 s on the image pipeline.

The first image pipeline run still took only the listed rerouted nets as
targets, so it missed `_06596_`. It repaired `_05237_` and `net797`, and
the router cleared the end-of-line and spacing markers at `_05237_` only
in its later passes, by moving the clock wire beside it. Its route took
231 s for pin access, 218 and 210 s for the first two passes and about
90 s for each later pass over the stubborn tiles, where 5 of the router's
own violations never cleared. The kept version stops after three passes:

    repair: targets _05237_ _06596_ net797, beside clknet_leaf_20, clknet_leaf_2, clknet_leaf_30
    check: 13 markers, protected changed: none
    Lef58EolKeepOut M2 49559 19890 49567 19908 {net:_05237_ net:clknet_leaf_30_u_imgpipe.proc_clock}

Both corner-spacing markers went, `_06596_` among them, which is one of
the three markers that made the final replay fall back. The four markers at
`_05237_` stay, because the router cannot mend them without moving the
clock wire, and the nine shorts stay, because they are pins under held
metal that only back-off mends.

## Not checked, repair

The step is not part of this revision: no whole session ran with it, and
it costs about as much as the route it follows. Holding no wire at all
(`route.hold = "none"`), with the protected wires compared after the route,
is the setting used instead; see below.

No whole session of the image pipeline has run with the final repair, and
`reclaim replay` was not run. The time above is the repair alone; a
session would add it to the 15 minutes of its route. The final replay's
three corner-spacing markers were not run through the repair, so whether it
would then pass sign-off is not known. The repair costs about as much as
the route it follows, nearly all of it pin access and two passes over the
whole die for two or three nets, because the router has no way to work on
a window of the die.
