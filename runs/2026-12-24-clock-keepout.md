# Clock trunks in the ECO route: keep-out beside held rule segments

The test/FF WNS endpoint `m_data[25]` fell 1.3 to 2.2 ps in the eighth run's
round 1 and final replay and in the ninth run's round 1, with no edited or
rerouted net in its cone (`runs/2026-12-24-full-ninth-run.md`). Its path
starts at an input port whose input delay is referenced to a register clock
pin, so its slack carries the processing clock's latency from the root. The
same holds for the register-read endpoints at the test/slow WNS.

## 1 Cause

OpenROAD timed the start and the start's no-edit reroute of every net
(`runs/2026-12-24-start-rebuild.md`) with the same scripts as the workers.
On `m_data[29]` at test/FF the launch latency to the reference pin rose
from 213.13 to 214.94 ps, and on `u_regs.reg_rdata[8]` at test/SS from
373.20 to 376.78 ps. Both run through `clknet_0_proc_clock`, whose SPEF
total rose from 7.95 to 11.11 fF; its coupling to `net7671` went from 0.53
to 3.25 fF. The clock tree is routed under the non-default rules
`CTS_NDR_*`, which double the spacing on every layer (36 against 18 nm on
M2 and M3, 48 against 24 on M4 and M5). The ECO session holds protected
wires as special wiring, and the router spaces other nets from special
wiring by the layer's rule only, so a rerouted net took the track next to
the trunk that the start had kept free.

## 2 Fix

During the route, a blockage is placed beside each long side of every held
segment drawn under a rule, as long as the segment and as wide as the rule's
spacing less the layer's, with the layer's minimum width as its width for
spacing. The blockages go with the held wiring before the database is
written (datasheet, section 7.4). A first version widened the held segment
itself. A 72 nm M4 box takes ASAP7's wide-metal spacing and keeps nets
two tracks away, and that version moved 15 nets that no line names on the
reduced block, so it was replaced before it was
measured at full size.

`tests/cases/tcl/keepout_gcd.tcl` checks the blockages, their removal and
the rule spacing of rerouted neighbours on the routed gcd fixture (13
neighbouring shapes on M2 to M4), and that no net outside the rerouted set
changes. Its planted faults (no keep-out, a widened segment, a wide width
for spacing, blockages left in place, a quiet rip-up) each fail it.

## 3 Full-size no-edit reroute before and after

`reclaim noise` rerouted the same 54,223 nets of the full-size start with no
edit, with the scripts before (commit e703d92, beside the start's sign-off)
and after the fix (commit 6f9d245, with nothing else of size running). The figures
are given in the table below, in ps and fF.

| Figure | Before | After |
|---|---:|---:|
| clock nets gaining more than 0.5 fF (of 478) | 3 | 0 |
| largest gain of a clock net | 3.16 (`clknet_0_proc_clock`) | 0.39 (`proc_clk`) |
| `clknet_0_proc_clock` total | 7.95 to 11.11 | 7.95 to 8.22 |
| launch latency of `reg_rdata[8]`, test/SS | 373.20 to 376.78 | 373.20 to 372.40 |
| `m_data[29]` slack, test/FF | 635.61 to 632.76 | 635.61 to 634.99 |
| test/SS WNS move | -11.75 | -7.42 |
| test/FF WNS move | -1.21 | +1.01 |
| func/SS WNS move | +0.78 | +0.87 |
| func/FF WNS move | +4.67 | +3.89 |
| largest endpoint setup loss, slow and fast | 29.19, 31.93 | 28.22, 31.12 |
| largest endpoint hold loss, slow and fast | 30.95, 12.30 | 30.89, 12.28 |
| markers before and after the repair | 138, 21 | 138, 13 |
| route and repair seconds | 866, 749 | 728, 689 |

The rest of the test/SS loss at `reg_rdata[8]` is the port net of
`reg_addr[1]` (5.9 to 7.8 fF, 3.9 ps), which this reroute of every net lays
anew, and the data path. A run reroutes neither, since the reroute floor
keeps the cone of an endpoint inside its guard (datasheet, section 13.4).
The largest endpoint losses come from data nets laid anew and are about
the same. No full-size reclaim run has been made with the fix.
