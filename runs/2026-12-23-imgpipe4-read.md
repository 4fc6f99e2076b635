# Four-stage image pipeline: balanced coefficient read

In test mode the four-stage block read a coefficient from `reg_addr` through
a priority chain, one mux an entry, and missed setup at the slow corner by
91 ps at global routing (design review, section 1.1). The block now has its
own register block, `rtl/imgpipe4/imgpipe_regs.sv`, listed in
`designs/imgpipe4.json` in place of the first block's. It has the same module,
parameters and ports, and reads the coefficients through a mux tree on
`reg_addr[7:5]` and `reg_addr[4:0]` (datasheet *imgpipe4*, section 3). No
file of the first block changed, and `scripts/frozen.sh check` reports that
every input matches `flow/imgpipe/frozen.sha256`. The test budget and the test
period were not changed.

Both netlists were made by `scripts/block_start.sh flow/imgpipe4/config.mk
designs/imgpipe4.json floorplan` on three cores, the one before from commit
7189635 and the one after from ed78309, each in a work folder of its own.

## 1 Equivalence and bench

The new register block was proven equivalent to the first block's, register
for register, by Yosys 0.69 (`equiv_make`, `equiv_simple -seq 4`,
`equiv_induct -seq 4`, `equiv_status -assert`, after `async2sync`) at 3, 4
and 7 stages, with 612, 763 and 1,216 proven cells. A copy that zeroed the
last tap of each stage was refused with 16 unproven cells.

The bench was run by signoff 1.6d (`--only design,bench`). All eight runs of
the four-stage block passed, with the same word counts as before (911 words
in `test=frames`, which reads back the coefficients of all four stages). All
eight runs of the first block passed as well. The structure and crossing
checks, judged on the new floorplan database in place of a final one, passed
7 of 7 and 9 of 9 items with the `u_imgpipe.u_regs.` names.

## 2 Read timing

Test mode was timed with OpenROAD on each `2_floorplan.odb`, with the slow
Liberty files, `flow/imgpipe/test.sdc`, ideal clocks and no wires. The worst
paths from `reg_addr` are given in the table below.

| Path | Before | After |
|---|---:|---:|
| `reg_addr` to `reg_rdata`, cells | 62 | 12 |
| `reg_addr` to `reg_rdata`, logic delay | 894.9 ps | 370.4 ps |
| `reg_addr` to `reg_rdata`, slack | 548.5 ps | 1,073.1 ps |
| `reg_addr` to a coefficient write enable, cells | 22 | 14 |
| `reg_addr` to a coefficient write enable, slack | 792.8 ps | 1,043.4 ps |
| worst `test_clk` endpoint | `reg_rdata[7]`, 548.5 ps | `u_fifo_out.empty`, 643.2 ps |

Of the 62 cells before, 51 were the chain of AO21, AOI21, OAI21, NAND3 and
NOR3 gates behind the index compare. After, four cells decode and buffer
`reg_addr[5]`, and eight form the tree and the merge with the other
registers:

    reg_addr[5] (in)                              511.3
    _175326_/Y (INVx1_ASAP7_75t_R)               539.8
    ...
    _177323_/Y (AOI21x1_ASAP7_75t_SL)            870.4
    reg_rdata[1]$_DFFE_PN0P_/D                   slack 1073.1 (MET)

## 3 Synthesis

The balanced read changed the mapping of the whole block, as the table below
shows. The stock ABC area script maps without a delay target (`map -B 0.9`),
so it recovers area only down to the delay of the slowest path in the
flattened block. Before, that path was the chain, and the stages were mapped for area
with -167 ps of processing-clock slack at floorplan. After, the stages' own
multipliers set it, and they were mapped for speed.

| Figure | Before | After |
|---|---:|---:|
| Cells, buffers and ties aside (signoff `size`) | 60,494 | 95,665 |
| Standard-cell area at synthesis | 8,637.1 um2 | 11,938.2 um2 |
| Core | 144.126 x 144.180 um | 160.758 x 160.920 um |
| `proc_clk` worst setup slack at floorplan | -167.1 ps | +225.5 ps |
| signoff `size` | pass | fail, 95,665 above 90,000 |

Two other mappings of the same RTL were tried outside the project, by
pointing ORFS at a changed copy of its ABC area script. Neither is part of
the flow. Area mapping alone (`map -a`) gave 65,681 cells, 8,938.2 um2,
163.3 ps of processing-clock slack and 998.4 ps on the read (16 cells). A
delay target of the processing period (`map -D 800 -B 0.9`) gave exactly the
stock script's netlist, 100,668 cells in all.

## 4 Not checked

Placement, clock tree, global routing and the later stages were not run, so
the read's slack with wires and the clock offset of the register flops is not
known, and neither is the processing-clock slack after repair and power
recovery. The first block was not synthesized again, because none of its
inputs changed. `signoff/imgpipe4.limits.toml` still plans 60,000 cells, so
the `size` check fails on the new netlist. Gate simulation, coverage, mutants
and the other sign-off checks were not run, and no row of `runs/signoff.csv`
was written.
