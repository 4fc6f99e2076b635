# Reduced image pipeline: batch estimate against extracted timing

This record compares the passes' own timing of round 1's list with the
timing of the same list after routing and extraction, on the endpoints
that the list touches. The data comes from the whole `reclaim run` of the
reduced image pipeline that delivered the 1,444-line back-off list in the
record of the ECO route runs. Its start had 17,633 instances, and the run
used the settings of `tests/cases/imgpipe_ci.toml` pointed at a copy of that
start, with one round, 2,000 edits a batch, and guards of 10 ps for setup
and 5 ps for hold.

    reclaim: passes kept 1546 lines in 13 batches; declined {...}
    reclaim: round 1: 1546 lines, 14 routing or placement faults
    reclaim: no-edit reroute of 1052 nets: noise 6.713 ps setup, 4.929 ps hold

The commit is not recorded, because the run folder's `summary.json` has no
commit key and no log names one. The run started from a working tree at
00:04 UTC on 22 December. Its `summary.txt` still has the timing heading
and the zero setup WNS that commit 77a22d2 replaced, so the binary predates
that commit. The ECO session was later work, since the `blocked_pins` and
`drc_markers` rows of its `eco.tsv` landed in commit 194ad24.

## Method

The estimate is the last timing dump of the passes (`batches/`), taken
with every kept edit applied and the touched nets annotated from the route
model. The extracted timing is round 1's dump (`rounds/round_1/`), and the
start's dump (`start/`) is the reference. An endpoint is touched when its
setup or hold slack in the estimate differs from the start by more than
0.5 ps. The error is the estimate less the extracted slack, so a positive
error is optimistic. The comparison is made by

    scripts/estimate_compare.py RUN [--json FILE]

which is also `make estimate ESTIMATE_RUN=RUN` (the full-size run folder by
default). The script stops on a missing file, a missing column, an unparsed
line or endpoint lists that differ between the three dumps.

Before comparing, the script checks that the estimate was taken on the
routed list. Every worker log of the passes ends with the 13th batch's apply
and its dump, with no revert or annotation after them (func/slow worker):

    reclaim-worker: apply took 3 ms
    reclaim-worker: unannotated took 221 ms
    reclaim-worker: dump_timing took 6567 ms
    reclaim-worker: endpoints took 452 ms

The 13 apply bodies and 6 revert bodies in `batches/`, replayed in order,
leave the same 1,490 changed masters, 28 removed buffers and 3 inserted
buffers as round 1's 1,546-line list, so no edit was dropped or reverted
after the last dump.

## Result

The comparison over the four scenes is given in the table below (slacks in
ps). The count over the guard is of touched endpoints whose estimate was
optimistic by more than 10 ps for setup or 5 ps for hold.

| Scene | Check | Touched | Compared | Mean | Median | P95 of abs. error | Worst optimistic | At endpoint | Over guard |
|---|---|---:|---:|---:|---:|---:|---:|---|---:|
| func/slow | setup | 1090 | 1090 | +0.79 | -0.05 | 11.24 | +16.74 | `u_regs.cfg_coef[8]/RESETN` | 68 |
| func/slow | hold | 1090 | 1081 | -0.60 | -0.00 | 7.28 | +6.80 | `u_proc...select_pixel[0]/D` | 3 |
| func/fast | setup | 1069 | 1069 | +1.09 | -0.01 | 13.96 | +18.20 | `u_regs.cfg_coef[8]/RESETN` | 101 |
| func/fast | hold | 1069 | 1061 | -0.71 | -0.00 | 8.40 | +4.95 | `u_regs.cfg_coef[25]/RESETN` | 0 |
| test/slow | setup | 1090 | 1090 | +0.80 | -0.01 | 11.24 | +16.74 | `u_regs.cfg_coef[8]/RESETN` | 68 |
| test/slow | hold | 1090 | 1090 | -0.60 | -0.00 | 7.28 | +6.80 | `u_proc...select_pixel[0]/D` | 3 |
| test/fast | setup | 1069 | 1069 | +1.10 | +0.00 | 13.96 | +18.20 | `u_regs.cfg_coef[8]/RESETN` | 101 |
| test/fast | hold | 1069 | 1069 | -0.72 | -0.00 | 8.40 | +4.96 | `u_regs.cfg_coef[25]/RESETN` | 0 |

Endpoint names are shortened here. The script prints them in full (for
example `u_imgpipe.u_regs.cfg_coef\[8\]$_DFFE_PN0P_/RESETN`). Of the 1,702
endpoints, 1,090 are touched at the slow corner and 1,069 at the fast
corner. The compared count leaves out touched endpoints without a hold
check.

The median error is zero to within 0.05 ps. The untouched endpoints moved
by at most 2.5 ps at the slow corner and 3.4 ps at the fast corner between
the start and round 1 (95% of them within 1.0 ps), so the reroute alone
explains little of the error. Adding back each endpoint's move in the
no-edit reroute does not shrink the error either (95th percentile 11.2 ps
before and 11.6 ps after at func/slow setup). The large errors sit on the
nets that the batches annotated from the route model.

## Cause

Every setup endpoint over the guard at the slow corner (68) and 99 of the
101 at the fast corner have on their worst extracted path a net of one of
two rebuilt trees. Tree group 16 is on the reset net
`u_imgpipe.reg_core_rst_n`, which reaches the registers of `u_regs`. It
removes `load_slew944`, `load_slew950` and `place724` and downsizes
`load_slew945` from BUFx16f to BUFx3, which leaves `net944` with 52 sinks.
Tree group 8 inserts `reclaim_tree8_buf0` on `_06360_` with 41 moved loads,
among them `place722`, which drives `net721` into the `select_pixel` logic
of stage 0. The other two endpoints pass through `net793`, whose repeater
`load_slew941` was removed.

On both tree nets the route model has more wire capacitance than the
extracted net, yet the sinks on the worst paths are 10 to 15 ps later after
routing. The two nets are compared in the table below. The Elmore delays
are computed from the RC networks of the annotation's SPEF and the
extracted SPEF, with 0.6 fF assumed at each sink in place of its pin
capacitance, and the timer's wire delay is the arrival at the sink less the
arrival at the driver in each dump (slow corner).

| Net, sink | Wire C model / extracted (fF) | Elmore model / extracted (ps) | Timer wire delay estimate / extracted (ps) |
|---|---:|---:|---:|
| `reclaim_tree8_net0`, `place722/A` | 12.03 / 7.18 | 4.0 / 14.3 | 4.3 / 19.5 |
| `net944`, `cfg_coef[8]/RESETN` | 7.69 / 6.92 | 9.0 / 19.6 | 11.3 / 26.3 |

The model of `net944` is the two old wires (3.73 and 3.96 fF) joined at the
removed buffer's site, and that of `reclaim_tree8_net0` is the programme's
own route. The detailed router joins the sinks in another order, so a sink
next to the driver in the model ends a long branch after routing. The total
capacitance of a net gives no warning of this, and the error follows the
sink's place in the tree.

Two of the three hold endpoints over the guard are `addr_in[7]` of the two
stage-0 line-buffer SRAMs. The hold cell `hold840` between `access_addr[7]`
and the inverter `_16255_` on the way to those pins was removed, which
merges `_01096_` and `net839`. The model keeps the old wires through the
removed cell's site (1.16 fF, 509 ohm), while the router joins the pins
directly (0.76 fF, 244 ohm), so the estimate has the register's output 3.6
ps later than after extraction and the SRAM pins 5.9 ps later (6.0 ps of
hold slack). A buffer removal modelled this way is pessimistic for setup
and optimistic for hold, and hold-cell removal is exactly where hold slack
is spent. The third endpoint, `select_pixel[0]/D`, has no annotated net on
its path and an estimate equal to the start. Its driving net `_01948_`
(18.6 um) was not rerouted, but its load fell from 3.45 to 2.42 fF after
extraction. That change was not traced further.

The optimism did no harm in this run. Among the endpoints over the guard,
the least extracted margin over the spending floor was 107.7 ps (func/slow
setup), 66.4 ps (func/fast setup) and 83.3 ps (hold). No touched endpoint
fell below its bar floor in any scene, which agrees with round 1 backing off
routing faults only. The reduced block's clocks leave wide margins on these
paths, so the run does not show whether the guards hold where slack is
short.

No change was made to the tool. The findings point at two fixes. The first
is to time a merged or rebuilt net on a route of its own pins, in the
topology that the router will use, rather than on the old wires or the
programme's route. The second is to count a removed buffer's detour
against hold. Either fix needs a new comparison of this kind to show that it
helps.

## Full-size run

The full-size run that was in progress had not reached round 1 when this
record was written, so it is not included. When its round ends, the same
comparison is `make estimate`.

## Not checked

The data is one reduced run with one round, and its commit is not recorded.
The paths were traced from the dumps. The trace followed the latest
(setup) or earliest (hold) input of each cell in the extracted dump, on the
start netlist with the round's edits applied, and only the worst endpoints
were traced. The Elmore figures assume a sink capacitance and leave out the
derates, and serve only to compare the two routes of one net. The no-edit
reroute that was added back rerouted the final list's 1,052 nets, not round
1's 1,245, so it is only a rough measure of noise. Slew, load and
electrical limits were not compared, because the script reads the endpoint
dumps only. The error on paths touched by Vt swaps alone, with no annotated
net, was not separated from the rest.
