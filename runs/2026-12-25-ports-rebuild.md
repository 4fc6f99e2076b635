# Image pipeline starts rebuilt with the pixel-reset port mend and a setup repair after power recovery

`s_ready` and `m_valid` stayed high for two pixel cycles after `pix_rst_n`
fell, and the words that the ports took then were flushed by the pixel
clear. Both ports are now gated by the asynchronously asserted link reset
(commit 404b0d1). The mend changes the RTL of all three image pipeline
builds, so their starts were built again by the stock flow, once, from the
inputs of 404b0d1. The same build takes a second setup repair after the
stock power recovery at global route (commit 60c49af), because the earlier
full-size start ended 1.0 ps under the setup window.

The full-size start (`make start-full`, six cores), the four-stage start
(`make start-imgpipe4`, five cores) and the reduced start that CI caches
(`scripts/ci/cached_start.sh`, three cores) ran side by side. Two CI trials
and sign-off runs ran beside them, so the stage times below are those of a
loaded machine. Each start was judged by signoff 1.6d in a fresh process.

## 1 Bench

The bench's new test `pix_reset_ports` lowers `pix_rst_n` four times in
full-rate traffic, at seeded phases in each quarter of the pixel period,
offers a new frame from the fall on, and checks the ports 10 ps after the
fall and 10 ps before every rising edge of `pix_clk` while the reset is low
and for three edges after it. `pix_reset` now checks the ports 0.1 ns after
the fall. On the RTL of 52acc15 both fail in all three builds (14 of 16 bench
runs pass); on the mended RTL all 16 pass:

    round 0: s_ready still high after pix_rst_n fell
    s_ready high at a rising edge of pix_clk in a pixel reset
    output word 0: got ... sof 1, expected ...
    pixel port open after the fall of a pixel reset

The reset-domain check (`scripts/ci/rdc.sh`) still finds 69 groups in each
image pipeline build, all waived, since the mend adds gates after the
synchronizers and no register.

## 2 Files of the frozen manifests

The files below changed against the manifests of 52ae187, each for one
reason.

| Files | Reason |
|---|---|
| `rtl/imgpipe/imgpipe.sv` | `s_ready` and `m_valid` gated by the link reset |
| `designs/imgpipe.json`, `imgpipe_ci.json`, `imgpipe4.json` | the bench's `pix_reset_ports` test |
| `flow/imgpipe/grt_post.tcl` | setup repaired after the stock power recovery |
| `flow/imgpipe/config.mk` | the comment on the setup margin |

The four-stage block has its first manifest, `flow/imgpipe4/frozen.sha256`,
written by `scripts/frozen.sh write imgpipe4`, which lists its own flow
folder and the image pipeline's, whose settings, hooks and SDCs it uses.

## 3 Reduced image pipeline

The reduced start took 2,173 s on three cores (synth 61, floorplan 129,
place 220, cts 57, grt 503, route 1,090, finish 113). The repair after power
recovery ended at 80.6 ps on global-route estimates. Sign-off (three cores,
about 16 minutes) passed 26 checks, held frozen open and failed record,
whose rows were still the start of 52ae187:

    fail setup_slack_ns: 0.11223, recorded as 0.062464 (within 0.048)

The rows were renewed by a run of the checks that make the figures
(bench, size, placement, routing, power, slack, exceptions) with
`--record`. Its figures are given below with those of the start of 52ae187.

| Figure | Start (404b0d1) | Start (52ae187) |
|---|---:|---:|
| Cells at synthesis (buffers and ties aside) | 9,088 (8,667) | 9,004 (8,582) |
| Standard-cell area | 1,201.2 um2 | 1,197.4 um2 |
| Standard-cell leakage at TT | 23,347.1 nW | 21,337.8 nW |
| of it SL / L / R | 94.5% / 2.2% / 3.2% | - |
| func/SS setup WNS | 112.2 ps | 69.4 ps |
| Worst hold (func/FF) | 8.6 ps | 9.3 ps |
| Slew, capacitance, fanout pins over the limit | 0, 0, 0 | 0, 0, 0 |
| Mutants caught, all and control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |

The second repair lifts the reduced block's setup WNS to 14.0% of the
0.8 ns period. The window of 5 to 10% is a rule of the two test blocks, and
the reduced block is CI's stand-in, so it is not held to it. The placement
is in `runs/pictures/imgpipe_ci_start_404b0d1.png`.

## 4 Full-size image pipeline

The flow's time per stage, from `build/imgpipe/full/stage_times.tsv`, is
given in the table below (seconds).

| synth | floorplan | place | cts | grt | route | finish | total |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 144 | 183 | 531 | 711 | 4,796 | 5,447 | 282 | 12,094 |

At global route the first repair stopped at 43.7 ps against its 80 ps
margin (RSZ-0062), the stock power recovery took it to 21.9 ps in 2,298 s,
and the second repair, in `grt_post.tcl`, brought it back to 68.1 ps in
853 s with three endpoints left under the margin:

    final |  0 |  969 |  177 |  0 |  69 |  +0.1% |  68.124 |  0.0 |  0.0 |  3 | u_proc.frames\[15\]$_DFF_PN0_/D

Detailed routing and extraction then gained 17.6 ps, where the earlier start
gained 12.1 ps, and the start ends func/SS at 85.7 ps, 10.7% of the
0.8 ns period and 5.7 ps above the setup window. The earlier start, with no
second repair, ended 1.0 ps under it. Sign-off (four cores, 1,906 s) passed
27 checks, record among them, and held frozen open (verdict OPEN). The
record rows were renewed with `--record` since the setup slack moved by
more than half of its allowance. Its figures are given below with the
start of 52ae187.

| Figure | Start (404b0d1) | Start (52ae187) |
|---|---:|---:|
| Cells at synthesis (buffers and ties aside) | 51,376 (48,055) | 51,692 (48,373) |
| Registers | 7,054 | 7,054 |
| Die | 131.60 x 131.76 um | 131.71 x 131.76 um |
| Core | 127.28 x 127.44 um | 127.39 x 127.44 um |
| Standard-cell area | 7,473.1 um2 | 7,468.3 um2 |
| Utilization by signoff | 72.6% | 72.5% |
| Wire length | 191,035 um | 189,526 um |
| Standard-cell leakage at TT | 174,519.6 nW | 166,751.9 nW |
| of it SL / L / R | 95.1% / 2.1% / 2.8% | 95.0% / 2.1% / 3.0% |
| func/SS setup WNS | 85.7 ps (10.7%) | 39.0 ps (4.9%) |
| func/FF setup WNS | 381.2 ps | 356.5 ps |
| test/SS setup WNS | 140.7 ps | 63.6 ps |
| test/FF setup WNS | 616.9 ps | 614.2 ps |
| Worst hold | 7.8 ps (test/FF) | 5.5 ps (func/FF) |
| Slew pins over 320 ps at SS | 0 (worst 283.3 ps) | 0 (worst 308.1 ps) |
| Fanout over 35 | 0 (worst 35) | 0 (worst 35) |
| Mutants caught, all and control | 27 of 30, 14 of 20 | 27 of 30, 15 of 20 |

The control mutants stand at the bar (70%). The new survivor is
`u_sync_pix_link.sync` stuck at 1 in the term `!pix_clear` of `m_valid`,
which the link reset now also lowers at the fall, so the bench sees the
port close whichever term does it.

Two builds of the same block have now missed the setup window, one on
either side. The second repair aims at the same 80 ps as the first, and the
route adds 12 to 18 ps to what it leaves, so the next build should give the
second repair a margin of its own near 55 ps, which would end near 70 ps.
That takes three hours of the machine and was not made, and the start of
this record stays frozen.

The placement is shown in `runs/pictures/imgpipe_start_404b0d1.png`.

## 5 Four-stage image pipeline

Its stages took 144, 193, 743, 798, 4,843, 9,217 and 368 s (synth to
finish). The route's time holds about 25 minutes during which its process
was stopped by hand while a CI clone needed the memory. At global route the
first repair reached its 80 ps margin (80.1 ps), the power recovery left
40.1 ps and the second repair brought it to 80.0 ps. Sign-off (six cores,
1,858 s) passed 25 checks, clocks among them, held frozen open, and failed
two more:

    fail removal/func/FF: -0.000423 ns (at least 0), u_imgpipe.u_rst_proc_core.rst_out_n$_DFF_PN0_/QN to u_imgpipe.u_fifo_in.empty$_DFF_PN1_/SETN; 1 of 1581 endpoints miss, by 0.000423 ns in all
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The removal miss of 0.4 ps at the fast corner, in both modes, is the
start's own: the stock flow's hold repair does not treat removal checks.
It stands in `signoff/pending` with that reason. reclaim takes a hold bar
floor at the start's slack for such an endpoint, so a result may not make
it worse. The record rows were written by a run of the checks that make
the figures with `--record`. The figures are given below with the start of
52ae187.

| Figure | Start (404b0d1) | Start (52ae187) |
|---|---:|---:|
| Cells at synthesis (buffers and ties aside) | 85,142 (80,451) | 85,415 (80,747) |
| Registers | 8,807 | 8,807 |
| Die, core | 157.30 x 157.41 um, 152.98 x 153.09 um | 157.41 x 157.41 um, 153.09 x 153.09 um |
| Standard-cell area | 10,614.4 um2 | 10,649.0 um2 |
| Standard-cell leakage at TT | 268,638.2 nW | 250,190.7 nW |
| of it SL / L / R | 95.8% / 1.8% / 2.4% | 95.5% / 1.8% / 2.7% |
| func/SS setup WNS | 92.2 ps (11.5% of 800 ps) | 46.3 ps (5.8%) |
| test/SS setup WNS | 225.7 ps | 144.0 ps |
| Worst hold (FF) | -0.4 ps (removal) | 3.0 ps |
| Test-mode port skew at SS | 10.1 ps (0 of 944 over) | 20.5 ps |
| Slew, capacitance, fanout pins over the limit | 0, 0, 0 (fanout worst 35) | 0, 0, 0 |
| Mutants caught, all and control | 29 of 30, 19 of 20 | 27 of 30, 19 of 20 |

Like the full-size start, it ends above the setup window. Its placement is
in `runs/pictures/imgpipe4_start_404b0d1.png`.

## 6 Left out

No ECO or metal script of the earlier layouts exists in the tree, so none
was set aside. reclaim did not run on the new full-size or four-stage
start. The whole-die DRC, the stock baseline and the Vt-order starts were
not made again. The entropy coder was not rebuilt, since nothing of its
inputs changed.
