# Entropy coder: size and coding period before the build

The entropy coder (designs/entropy.json, datasheet *entropy: entropy coder
block*) was taken through the stock flow's synthesis and floorplan only,
with `scripts/block_start.sh flow/entropy/config.mk designs/entropy.json
floorplan` on four cores, to set
its lanes and models at about 25,000 cells and to choose the coding period.
Placement and later stages were not run.

## 1 Size

The first RTL coded every bit of a byte through a full tree of 255 models in
two lanes, and gave 42,408 cells in all. One lane alone came to 19,110 cells
without buffers and ties, about 6 cells a model bit: the flip-flop, its
write mux and its share of the 255-way read. Writing the read as a one-hot
AND-OR and the write as an explicit mux cut that lane to 17,675, so the cost
lies in the model storage itself and not in how it is written. The model was
then cut to a tree over the top `TREE_BITS` bits with one model for each
lower bit's position, and the lanes raised to make up the size. The counts
are from `synth_stat.txt`, buffers and tie cells aside.

| LANES | TREE_BITS | Models a lane | Cells | Buffers and ties | Counted |
|---:|---:|---:|---:|---:|---:|
| 1 (lane alone) | 8 | 255 | 20,907 | 1,797 | 19,110 |
| 4 | 6 | 65 | 35,570 | 2,251 | 33,319 |
| 2 | 7 | 128 | 25,549 | 2,148 | 23,401 |
| 3 | 6 | 65 | 26,251 | 1,717 | 24,534 |

The last row is the committed configuration. The row with four lanes still
had a single job register in each emitter, and the lane stalled on a
combinational path through it, which the two job slots of the later rows
replaced.

## 2 Coding period

The floorplan stage's own repair (sizing and Vt swaps, no wires) shows the
loop through the range step as the worst path. At 800 ps with two lanes and
`TREE_BITS` 7 it ended at:

    final |  0 |  756 |  0 |  0 |  303 |  +0.3% |  56.758 |  0.0 |  0.0 |  30 | u_code.g_lane\[0\].u_lane.range\[9\]$_SDFFE_PP1P_/D

The committed netlist, timed at the slow corner on `2_floorplan.odb` with
ideal clocks, gives 143.6 ps at 950 ps, on 28 stages from
`g_lane[0].u_lane.range[23]` to `range[14]` with a data arrival of 756.4 ps,
and 93.6 ps at 900 ps. At 900 and 950 ps the floorplan found no path under
its 80 ps margin and changed nothing. Synthesis with Yosys' Booth mapping
(`SYNTH_ARGS = -noabc -booth`) gave 26,180 counted cells and -99.7 ps at
900 ps, so it was dropped. The choice of 950 ps is derived in section 11 of
the datasheet.

| Figure | Value |
|---|---:|
| Cells at synthesis, buffers and ties aside | 24,534 |
| Registers | 3,363 |
| Cell area at synthesis | 3,189.5 um2 |
| Core, die | 70.092 x 70.200 um, 74.412 x 74.520 um |
| Utilization at the end of floorplan, taps aside | 64.9% |
| Floorplan slack at 950 ps, no wires | 143.6 ps |
| Synthesis, floorplan time on four cores | 111 s, 74 s |

## 3 Sign-off before layout

signoff 1.6d passed design, bench (eight runs), coverage, mutants (three
survivors within the bar: a reset synchronizer's first stage stuck at 1, the
link flag synchronizer's first stage without reset, and bit 12 of a job's
pending count) and size on the sources and the synthesized netlist. Its early
run on `2_floorplan.odb` passed sdc, constrained, exceptions and the tap rule.
With the floorplan database standing in for the final one, structure, equiv,
crossings and rtl passed. gatesim passed on the synthesized netlist from all
four starts and failed its final-netlist item, which has no layout yet.

## 4 Not checked

The coding period rests on the allowance for wires and the tree and on the
image pipeline's margins, and is confirmed only by the full build. Timing,
layout, power and the decks were not judged.
