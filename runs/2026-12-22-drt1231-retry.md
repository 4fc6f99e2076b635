# Reduced image pipeline: DRT-1231 retried in a fresh session

On the reduced start of the present flow inputs (cache key 66f2e1f3), every
ECO session of round 1's list stopped in the detailed router's third pass
with DRT-1231 on the RESETN pin of an unchanged register, and reclaim
exited 4. A second `detailed_route` in the same OpenROAD process stops with
DRT-0053, so the session could not route again by itself, and CI listed
the stop as a miss.

## Cause and fix

The router names the pin only in its thread messages, which reach the log
but not the Tcl error:

    [ERROR DRT-1231] Pin u_imgpipe.u_regs.u_sync_frames.meta\[3\]$_DFF_PN0_/RESETN does not have access point
    reclaim-eco: detailed route stopped on a pin without access point (DRT-1231)

The pin has a preferred access point in the start database. The session
clears the stored pin access when a changed instance has no peer of its
access class, as one had here, and the router computes it afresh. The
likely reading is that the pin lost its access point to a change beside
it, and that the router met the pin only when a later pass ripped up its
untouched net. This was not traced in the router.

At commit d9a2006 the session exits with code 3 on DRT-1231, and reclaim
reads the pins from `eco.log`, keeps that log as `eco.1.log`, and runs the
session again in a fresh process with the pins' nets among the rerouted
nets (datasheet, section 7.4). Commit 56ea5b3 adds a step after
legalization that moves a cell whose pin lands on a held wire to the
nearest free sites where none does.

## Runs

Both runs replayed the same 1,610-line list (976 swaps, 553 resizes, 45
removals, 32 reroute lines and 4 insertions) with `reclaim replay` on the
settings of `tests/cases/imgpipe_ci.toml`.

| Figure | d9a2006, 3 threads | 56ea5b3, 4 threads |
|---|---:|---:|
| Sessions (DRT-1231 in the first) | 2 | 2 |
| Nets rerouted (second session) | 1,308 and `net722` | 1,308 and `net722` |
| Cells moved by legalization | 318 | 320 |
| Cells moved off held wires | - | 3 (3 left) |
| Router's own violations | 0 | 2 |
| Markers of the check after the route | 20 | 20 |
| of them shorts under held metal | 6 | 3 |
| of them corner spacing, end-of-line, metal spacing | 6, 7, 1 | 5, 10, 2 |
| Protected nets changed | 0 | 0 |
| Route time of the second session (s) | 879 | 1,583 |
| Whole replay (min) | 30 | 40 |

The second session routed in both runs, so the retry removes the stop. Its
cost is one more session: the first stopped about nine minutes into the
route. The step after legalization halved the shorts. The three cells it
left had no free site within 3 um in their own row or the rows next to it.
The other markers are spacing between the router's patches and vias of
held clock wires, which the router does not check against special wiring
(known issue 2 of the README). The second run had a machine load of about
ten against four or five in the first, so its longer route time is not
put down to the new step.

## Not checked

Neither replay was judged by signoff. Whether copying pin access from peers,
rather than clearing it, avoids the stop was not tried, since this list
has a changed instance with no peer.
