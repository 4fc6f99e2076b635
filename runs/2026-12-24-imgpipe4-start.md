# Four-stage image pipeline start: test-mode port skew and its fix

The four-stage image pipeline (commit of `runs/2026-12-24-imgpipe4-map.md`,
Brent-Kung adders, 79,501 cells at synthesis) was routed by the stock flow
through `scripts/block_start.sh flow/imgpipe4/config.mk
designs/imgpipe4.json` on six cores. Its stage times are given in the table
below (seconds, from `build/imgpipe4/full/stage_times.tsv`).

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| First routed start | 85 | 83 | 396 | 226 | 2,083 | 2,577 | 209 | 5,659 |

Global routing peaked at 3.3 GB and detailed routing at 22.2 GB, by the
flow's own logs.

## 1 Sign-off of the first routed start

`signoff run signoff/imgpipe4.toml` ran in a fresh process and was stopped
after 1,838 s, before its last checks (drc, mutants, timing and record had
not reported). Of the 21 checks that reported, 20 passed, among them size,
equiv, placement, routing, slack, electrical, power, bench and gatesim.
Clocks failed on one item:

    fail port_skew/test/SS/test_clk: 0.11027 ns (at most 0.1), u_imgpipe.u_fifo_out.rd_binary[1]$_DFF_PN0_/CLK at 0.2816, mean 0.3918; 234 of 942 port registers over

## 2 Cause

In test mode `test_clk` reaches all three clock trees through the clock
muxes, so the registers at ports of every domain are compared with one mean
arrival. Grouped by the mux above them, signoff's test/SS arrivals (from its
own `sta.tsv`) were as given in the table below (ns).

| Tree | Registers | Least | Mean | Most |
|---|---:|---:|---:|---:|
| pixel (`u_clkmux_pix`) | 333 | 0.2816 | 0.2899 | 0.3025 |
| processing (`u_clkmux_proc`) | 7,800 | 0.3886 | 0.4022 | 0.4178 |
| register (`u_clkmux_reg`) | 674 | 0.3109 | 0.3225 | 0.3343 |

The processing tree, with the fourth stage, is about 112 ps slower than the
pixel tree, so the pixel port registers lie more than 100 ps before the
mean. On the first block the same check passed at 82.8 ps of 100 ps.

## 3 Fix

`flow/imgpipe4/cts_post.tcl` (commit 88b59ba) runs after the tree is built
and before the first block's post-tree hook. It measures `test_clk`'s
latency at every register by signoff's own measure (placement parasitics),
groups the registers by mux, and puts `BUFx2_ASAP7_75t_R` stages on the test
clock's branch into each faster mux until its tree's mean at the slow corner
is within half a stage of the slowest tree's. The functional clocks enter
the muxes on their own pins and do not see the chain. The block's datasheet
gives the rule in its section 5.1.

The flow was rebuilt to the clock tree with the hook (same synthesis,
floorplan and placement as before, since every stage is keyed by content).
The hook's report is given below.

    cts_post: test_clk into u_clkmux_pix delayed by 5 BUFx2_ASAP7_75t_R stages
    cts_post: test_clk into u_clkmux_reg delayed by 4 BUFx2_ASAP7_75t_R stages

The mean arrivals at the tree, before and after, are given in the table
below (ps).

| Tree | Slow, before | Slow, after | Fast, before | Fast, after |
|---|---:|---:|---:|---:|
| pixel | 321.5 | 438.2 | 185.0 | 243.6 |
| processing | 438.1 | 438.1 | 248.6 | 248.6 |
| register | 346.6 | 440.3 | 190.9 | 238.2 |

The tree's own timing repair found 383 setup endpoints as before, and 549
hold endpoints against 1,051 before, for which it inserted 756 hold
buffers against 325. The rebuild's clock-tree stage took 455 s beside a
full-size flow.

## 4 Not done

The rebuilt start was not routed, so signoff has not judged the fix, and
the start is neither frozen nor recorded with its leakage, timing, area and
placement picture. The figures at the tree come from placement parasitics.
Why the repair inserted more hold buffers for fewer endpoints was not
traced.
