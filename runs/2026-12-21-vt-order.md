# Reduced image pipeline: order of Vt flavors in the start

The start is built by the stock flow with `ASAP7_USE_VT = RVT LVT SLVT`.
The first flavor named gives the registers, clock buffers and tie cells,
while the other two stay open to synthesis and repair. RVT first was chosen
from the kit's leakage figures and had never been compared with the other
orders, so the saving that reclaim reports could have rested on a start
that another order would have made cheaper. This run builds the reduced
start with each flavor named first, at the same clocks, SDC and flow
settings, and judges every one with signoff.

## 1 Runs

The three orders below were compared. The flow settings are those of commit
8e495b9 (`SETUP_SLACK_MARGIN` 80 ps, `SLEW_MARGIN` 10%). The RVT-first start
is the cached reduced start of key 66f2e1f3 and was not rebuilt. The other
two were built from the same sources and settings by `scripts/vt_order.sh`,
which passes the order to make as a command-line variable through
`MAKEFLAGS`, so the committed configuration is left unchanged.

    scripts/vt_order.sh "LVT RVT SLVT"    # build/imgpipe/vt-LVT
    scripts/vt_order.sh "SLVT RVT LVT"    # build/imgpipe/vt-SLVT

Both ran side by side on two cores each. Each was then judged by signoff
1.6d in a fresh process on timing, power, placement and routing, with
`signoff/imgpipe_ci.toml` and `-D run` and `-D start` set to the start's
own results folder. The RVT-first figures come from the full signoff run of
the cached start, with the same version and configuration. Every check that
ran passed for every order. Leakage by role comes from `scripts/roles.tcl`
and `scripts/leakage.py`.

## 2 Results

The figures of the three starts are given in the table below. Leakage is
signoff's per-instance leakage at TT summed over every instance that is not
an SRAM, split by the master's suffix. Timing is taken from the slack lines
of each scene's `sta.tsv`, with recovery and output checks counted as setup
and removal and output hold as hold.

| Figure | RVT LVT SLVT | LVT RVT SLVT | SLVT RVT LVT |
|---|---:|---:|---:|
| Standard-cell leakage at TT (nW) | 20,667.5 | 25,686.1 | 50,576.3 |
| Against RVT first | | +24.3% | +144.7% |
| of it R (nW) | 789.7 | 467.6 | 479.0 |
| of it L (nW) | 491.6 | 3,383.4 | 506.2 |
| of it SL (nW) | 19,386.2 | 21,835.1 | 49,591.1 |
| Registers, leakage (nW) | 318 | 2,251 | 22,511 |
| Clock network, leakage (nW) | 410 | 982 | 6,853 |
| Other logic, leakage (nW) | 19,890 | 22,386 | 21,156 |
| func/SS setup WNS (ps) | 67.9 | 87.8 | 84.4 |
| func/SS setup WNS, share of 800 ps | 8.5% | 11.0% | 10.6% |
| func/FF setup WNS (ps) | 412.3 | 407.5 | 407.4 |
| test/SS setup WNS (ps) | 455.1 | 440.2 | 440.1 |
| test/FF setup WNS (ps) | 715.2 | 708.7 | 708.5 |
| Setup TNS, every scene (ps) | 0 | 0 | 0 |
| func/SS worst hold (ps) | 37.7 | 39.1 | 35.8 |
| func/FF worst hold (ps) | 9.0 | 9.7 | 11.5 |
| test/SS worst hold (ps) | 37.7 | 39.1 | 35.0 |
| test/FF worst hold (ps) | 9.0 | 9.7 | 8.7 |
| Slew misses, worst scene | 0 | 0 | 0 |
| Capacitance misses, worst scene | 0 | 0 | 0 |
| Worst slew at SS (ps, limit 320) | 273.9 | 279.5 | 274.6 |
| Cell area (um2) | 1,193.34 | 1,195.14 | 1,193.29 |
| Cells (taps and filler aside) | 9,412 | 9,454 | 9,409 |
| Hold buffers | 130 | 200 | 165 |
| Clock arrival, test/SS (ps) | 224 | 189 | 165 |

The order decides the registers and the clock network. With RVT first
the 1,159 registers leak 318 nW, against 2,251 nW in LVT and 22,511 nW in
SLVT, where they carry 45% of the block's leakage. The rest of the logic
leaks about 20 uW in every order, almost all of it in SL cells that
synthesis chose for speed. The stock recovery at global route resized 400,
625 and 614 cells in the three runs and left most of those SL cells in
place. Its last lines give the area change, the cells resized and the
flow's own worst slack in ps at global route:

    RVT first   final |     -0.0% |      400 |   40.707 | ...product[26]$_DFF_P_/D
    LVT first   final |     -0.0% |      625 |   61.135 | ...product[95]$_DFF_P_/D
    SLVT first  final |     -0.0% |      614 |   57.976 | ...product[53]$_DFF_P_/D

The faster registers and clock tree of the LVT and SLVT starts give 17 to
20 ps more setup slack at the slow corner, which places them above the
start's band of 5 to 10% of the processing period. Hold is alike in all
three because the flow repairs it to the same 10 ps margin in each. The worst
paths at func/SS are:

    RVT first   setup/func/SS 0.067851 ns, u_fifo_in.rd_binary[1] to u_fifo_in.empty
    LVT first   setup/func/SS 0.08775 ns, u_proc.kernel[49] to g_stage[0].u_stage.product[124]
    SLVT first  setup/func/SS 0.084429 ns, u_proc.kernel[7] to g_stage[0].u_stage.product[23]

The flow's time per stage is given in the table below, in seconds. The
RVT-first start was routed on three threads and the others on two, on a
machine with a load of 14 to 21, so the columns compare only roughly.

| Stage | RVT LVT SLVT (3 threads) | LVT RVT SLVT (2 threads) | SLVT RVT LVT (2 threads) |
|---|---:|---:|---:|
| synth | 67 | 70 | 61 |
| floorplan | 144 | 137 | 120 |
| place | 267 | 226 | 217 |
| cts | 101 | 67 | 67 |
| grt | 557 | 733 | 751 |
| route | 1,175 | 1,738 | 1,803 |
| finish | 106 | 115 | 95 |
| Total | 2,417 | 3,086 | 3,114 |

## 3 Choice

RVT first gives the start of least standard-cell leakage, and it meets
timing in all four scenes with no slew or capacitance miss. It is also the
only order whose slow-corner setup slack lies within 5 to 10% of the
processing period. The committed order stays. Its leakage is still 94% in
SL cells, nearly all of them in the logic outside the clock network and
registers, which is where reclaim works.

## 4 Not checked

Only the reduced configuration was compared. The full-size block, with
twelve SRAMs and about 45,000 cells, was not built with the other orders,
and its margins may differ. Each order was built once, so the spread of a
rebuild with the same order is not known. The leakage gaps (24% and 145%)
are far beyond any likely spread, while the 17 to 20 ps of setup slack are
not. Only the first flavor was varied. The order of the
second and third, which in the platform sets only the order in which the
libraries are read, was not. The RVT-first start was judged by a full
signoff run and the others on timing, power, placement and routing only,
so drc, lvs, equiv and the bench were not run on the LVT and SLVT starts.
Leakage is counted at TT only.
