# Full-size image pipeline: order of Vt flavors in the start

The order of Vt flavors had been compared on the reduced block only
(`runs/2026-12-21-vt-order.md`), where RVT first leaked least. At full
size the stock repair left the registers in SL, so the comparison was made
again on the full-size block, with the same sources, clocks and flow
settings as the frozen start (RVT LVT SLVT), by

    scripts/vt_order.sh "LVT RVT SLVT" full     # build/imgpipe/vt-LVT-full
    scripts/vt_order.sh "SLVT RVT LVT" full     # build/imgpipe/vt-SLVT-full

on six cores each, side by side and beside a full-size reclaim run and two
other stock flows (load 20 to 27 on 15 cores). Each start is judged by
signoff 1.6d in a fresh process on timing, power, placement, routing and
electrical, with `-D start` and `-D run` at the start's own results.

## 1 Results

The SLVT-first start and the frozen RVT-first start are compared in the
table below. Leakage is signoff's per-instance leakage at TT over every
instance that is not an SRAM; roles come from `scripts/roles.tcl` and
`scripts/leakage.py`. The RVT-first figures are those of its fresh signoff
run (`runs/2026-12-21-imgpipe-start.md`).

| Figure | RVT LVT SLVT (frozen) | SLVT RVT LVT |
|---|---:|---:|
| Standard-cell leakage at TT (nW) | 155,611 | 292,701 |
| Against RVT first | | +88.1% |
| of it R / L / SL | 3.2% / 1.7% / 95.0% | 1.2% / 0.8% / 98.0% |
| Registers (nW) | 30,581 | 148,911 |
| Clock network (nW) | 2,202 | 37,147 |
| The rest (nW) | 122,591 | 106,375 |
| func/SS setup WNS (ps) | 49.9 (6.2% of 800) | 38.6 (4.8%) |
| func/FF setup WNS (ps) | 371.2 | 351.4 |
| test/SS setup WNS (ps) | 104.6 | 125.1 |
| test/FF setup WNS (ps) | 636.0 | 647.6 |
| Setup TNS, every scene | 0 | 0 |
| Worst hold func/SS, func/FF, test/SS, test/FF (ps) | 33.1, 5.3, 33.1, 5.3 | 30.6, 6.5, 30.6, 4.3 |
| Slew misses at SS | 4 pins | 0 |
| Cell area (um2) | 7,339.83 | 7,310.81 |
| Hold buffers | 2,042 | 2,300 |
| Stock flow time, synth to finish (s) | 3,173 (10 cores) | 6,556 (6 cores, loaded) |

Signoff passed timing, power, placement, routing and electrical on the
SLVT-first start (`SIGNOFF PARTIAL`, 11 checks passed). With SLVT first
the registers and the clock tree are SLVT and leak 64% of the block, and
slow-corner setup slack ends at 4.8% of the processing period, below the
start's window of 5 to 10%.

The LVT-first start was not finished. Its stock flow reached detailed
routing twice, and both times the kernel killed the router for memory
while the full-size reclaim run routed beside it (signal 9 after 55 and 24
minutes, 15.9 and 11.8 GB). At global routing the flow's own figures were
like the other two orders' (no negative slack; power recovery resized 26
cells against 38 and 47). The third attempt finished (section 2).

## 2 LVT first

The LVT-first start was routed to the end on a third attempt (route stage
2,053 s on six cores, finish 123 s) and judged afterwards by signoff 1.6d in
a fresh process on timing, power, placement, routing and electrical, in the
same way (`build/signoff/imgpipe-vt-LVT`, 11 checks passed). Roles come
from `scripts/roles.tcl` on its own database. Its figures against the
frozen start are given in the table below.

| Figure | RVT LVT SLVT (frozen) | LVT RVT SLVT |
|---|---:|---:|
| Standard-cell leakage at TT (nW) | 155,611 | 156,438 |
| Against RVT first | | +0.5% |
| of it R / L / SL | 3.2% / 1.7% / 95.0% | 2.2% / 11.5% / 86.2% |
| Registers (nW) | 30,581 | 33,226 |
| Clock network (nW) | 2,202 | 4,941 |
| func/SS setup WNS (ps) | 49.9 (6.2% of 800) | 49.0 (6.1%) |
| func/FF setup WNS (ps) | 371.2 | 361.8 |
| test/SS setup WNS (ps) | 104.6 | 112.7 |
| test/FF setup WNS (ps) | 636.0 | 613.4 |
| Worst hold func/SS, func/FF (ps) | 33.1, 5.3 | 37.2, 7.5 |
| Slew misses at SS | 4 pins | 0 |
| Cell area (um2) | 7,339.83 | 7,275.55 |

With LVT named first the stock repair left 11.5% of the leakage in LVT,
but the rest of the logic and half of the registers still went to SLVT,
and the total is 827 nW (0.5%) above the frozen start's. Both land in the
setup window and close hold. The LVT-first start has no slew miss, where
the frozen start keeps 4 pins on one net.

## 3 Choice

The start is the order with the least standard-cell leakage at TT that
lands in the 5 to 10% setup window and closes hold. RVT first leaks least
of the three orders at full size (LVT first +0.5%, SLVT first +88.1%, the
last outside the window), so the frozen start stays and no start is built
again. The margin to LVT first is small, and the frozen start's 4 slew
pins, which the LVT-first start does not have, are no part of the rule.
