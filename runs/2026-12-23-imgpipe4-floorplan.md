# Four-stage image pipeline: bench, synthesis and floorplan

The netlist drop that adds a fourth processing stage (`designs/imgpipe4.json`,
top `imgpipe4`, 16 fakeram7_256x32) was checked by its bench and taken
through the stock flow's synthesis and floorplan, to fix its planned size
and confirm that the first block's floorplan rule places 16 SRAMs. The run
used `scripts/block_start.sh flow/imgpipe4/config.mk designs/imgpipe4.json
floorplan` on three cores of a shared machine (load 14 to 19), from commit
b7db57c. Placement and the later stages were not run.

## 1 Bench

The bench was built by Verilator 5.046 with the `IMGPIPE4` define and run by
signoff 1.6d (`--only design,bench`). Every run passed, as listed below.
Building and running took 26 s, of which the eight simulations took 0.16 s.

| Run | Output words checked | Result |
|---|---:|---|
| test=frames | 911 | BENCH PASS |
| test=stalls, seed=2 | 192 | BENCH PASS |
| test=updates, seed=3 | 140 | BENCH PASS |
| test=errors | 12 | BENCH PASS |
| test=pix_reset, seed=5 | 37 | BENCH PASS |
| test=proc_reset, seed=6 | 60 | BENCH PASS |
| test=reg_reset, seed=7 | 96 | BENCH PASS |
| test=test_mode, seed=8 | 35 | BENCH PASS |

The frames run reads `ID` as 0x453A and checks the coefficients of all four
stages through the register bus. The benches of the first block and of the
reduced block, built from the same bench file without the define, still
pass all eight runs each.

## 2 Synthesis and floorplan

The figures are given in the table below beside those of the first block's
start. Cell counts are signoff's (`size`), buffers and ties aside.

| Figure | imgpipe (start) | imgpipe4 |
|---|---:|---:|
| Cells at synthesis, buffers and ties aside | 48,156 | 60,494 |
| All cells, SRAMs included | | 64,712 |
| Registers | 7,054 | 8,807 |
| Standard-cell area at synthesis | 6,842 um2 | 8,637.1 um2 |
| Blocked by SRAMs and halos | 5,646 um2 | 7,469.4 um2 |
| Core | 127.22 x 127.17 um | 144.126 x 144.180 um |
| Utilization at floorplan | 65.0% | 64.9% |

The floorplan script prints:

    floorplan: cells 8637.1 um2, SRAMs 16 in 2 rows, blocked 7469.4 um2
    floorplan: core 144.126 x 144.180 um, free 13310.6 um2, utilization 64.9%

The floorplanner's own figure (`Effective utilization: 0.686`) counts the
SRAMs as instances over the whole core, so it is not the utilization of the
datasheet. The planned size in `signoff/imgpipe4.limits.toml` was set to
60,000 from the synthesized count.

The SRAMs stand in two rows of eight, stages 0 and 1 along the top edge and
stages 2 and 3 along the bottom, as `runs/pictures/imgpipe4_floorplan.png`
shows (SRAMs grey). The tap step inserted 525 tap cells and 3,676 end caps
without a warning. Synthesis took 87 s and floorplan 91 s.

## 3 Sign-off before placement

The checks in the table below were run by signoff 1.6d. Structure and
crossings were judged on the floorplan database in place of a final one
(`-D run` pointing at a link to `2_floorplan.odb`), and the constraints by
an early run on the same database.

| Check | Result |
|---|---|
| design | pass, 14 of 14 |
| bench | pass, 14 of 14 |
| size | pass, 60,494 cells (at most 90,000) |
| structure | pass, 7 of 7 |
| crossings | pass, 9 of 9, with the `u_imgpipe.` names |
| early: sdc, constrained, exceptions, taps | pass, 25, 19, 3 and 1 items |

## 4 Not checked

Nothing past floorplan was run, so the slow-corner setup slack of the
datasheet's expectation, hold, slew, routing, DRC, LVS and power are
unknown, as is the test-mode slack of the wider coefficient read. Gate
simulation, coverage and mutants were not run. The crossings still have to
be judged on the final netlist. `block_start.sh` hashes only the files of
`flow/imgpipe4/` into synthesis, so the first block's hooks and SDCs that
this block takes by path are guarded by `flow/imgpipe/frozen.sha256` alone.
No row of `runs/signoff.csv` was written.
