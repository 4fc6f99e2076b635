# Four-stage image pipeline: carry network of the adders

With the mux-tree register read the four-stage block synthesized to 95,665
cells with the first block's settings, above the 90,000 cells that
signoff's size check allows for the planned 60,000
(`runs/2026-12-23-imgpipe4-read.md`). Six syntheses of the same RTL (commit
63d516f) were taken to the floorplan by `scripts/block_start.sh
flow/imgpipe4/config.mk designs/imgpipe4.json floorplan`, each in its own
work folder under `/var/cache/alotau-pwr/imgpipe4-map` on two cores, with
one setting that ORFS reads given in the environment. Cells were counted by
signoff itself (`--only size`). Slack was timed by OpenROAD on each
floorplan database with the slow Liberty files, `flow/imgpipe/flow.sdc`,
ideal clocks and no wires.

## 1 Cause

ORFS adds `-extra-map lcu_kogge_stone.v` to Yosys's `synth` whenever
`SYNTH_OPERATIONS_ARGS` is empty, so every adder's carry lookahead is a
Kogge-Stone network. Any value of the variable drops that map, and Yosys
then builds its own Brent-Kung network. The multipliers' final adders and
the stages' adder trees are most of the block, and their carry networks are
mapped for speed once the multipliers are the slowest paths.

## 2 Runs

The runs are given in the table below (peak resident memory of the largest
process, wall time of synthesis and floorplan).

| Run | Setting | Cells | Area (um2) | proc_clk slack | Wall | Peak |
|---|---|---:|---:|---:|---:|---:|
| base | first block's settings | 95,665, fail | 11,938.2 | +225.5 ps | 212 s | 1.30 GB |
| bk | `SYNTH_OPERATIONS_ARGS=-noabc` | 79,501, pass | 10,273.0 | +224.6 ps | 171 s | 1.20 GB |
| booth | `SYNTH_OPERATIONS_ARGS=-booth` | 100,056, fail | 12,495.4 | +149.9 ps | 215 s | 1.33 GB |
| bk-fa | bk and the platform's adder-cell map | 64,663, pass | 8,148.2 | -82.9 ps | 177 s | 1.12 GB |
| wrapped | wrapped operators, Brent-Kung adders, base multipliers | 69,199, pass | 9,644.4 | -3,489.4 ps | 500 s | 1.14 GB |
| hier | `SYNTH_HIERARCHICAL=1` | 109,935, fail | 13,303.6 | +200.7 ps | 189 s | 1.38 GB |

The base run gave the read record's figures exactly. The adder-cell map
places 4,134 half-adder cells of the block's dont_use list and misses the
period through their chains. The wrapped operators are the only setting
that moved the multipliers toward area mapping (their path at -1.8 ps), but
they keep 140 adder modules as hierarchy that every later stage must take
(`OPENROAD_HIERARCHICAL=1`), and the last mapping step leaves high-fanout
nets unbuffered, hence the -3.5 ns. `ABC_CLOCK_PERIOD_IN_PS` reaches ABC as
`-D 800`, but neither ABC script of ORFS reads a delay target, so it was not
run.

## 3 Choice

`flow/imgpipe4/config.mk` sets `SYNTH_OPERATIONS_ARGS = -noabc`, a flag
that `SYNTH_ARGS` already holds, so only the carry map changes. The block
keeps the flat flow and the stock cells, loses 16,164 cells and keeps its
processing-clock slack at floorplan. The core is derived again by the same
rule: 152.60 by 152.55 um at 65.0% (datasheet *imgpipe4*, section 4). The
first block's settings and frozen manifest are unchanged. At 79,501 the
block is 1.33 times its planned 60,000 cells, because the multipliers keep
their speed mapping.

## 4 Not checked

Nothing was run past the floorplan. The new netlist has not been through
the bench, gate simulation or equivalence, and the register read's slack in
the datasheet's section 3 was timed on the Kogge-Stone netlist.
