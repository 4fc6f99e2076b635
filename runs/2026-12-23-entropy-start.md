# Entropy coder start at full size

The start is the full-size entropy coder (designs/entropy.json, 26,251
cells at synthesis, no SRAM) taken through the stock flow
(OpenROAD-flow-scripts, asap7) with all three Vt flavors allowed and the
flow's own repair and power recovery on. It is the second database that
reclaim is judged on. It was built by `make start-entropy`
(`scripts/block_start.sh`) from the flow inputs of commit fca717c and judged
by `make signoff-start-entropy` in a fresh process (signoff 1.6d, two
cores). It met its setup window and closed hold, so its inputs are frozen in
`flow/entropy/frozen.sha256` (written by `scripts/frozen.sh write entropy`,
checked in CI by `make ci-frozen` beside the image pipeline's manifest).

The build, the sign-off runs and the baseline were kept in the build cache
(`/var/cache/alotau-pwr/build/entropy` and `.../build/signoff`) in place of
the checkout's `build/`. The paths below are given relative to that folder.

## 1 Flow settings

The settings that differ from the stock flow are listed in the table below,
by stage. Most follow the image pipeline's start.

| Stage | Setting | Value | Reason |
|---|---|---|---|
| libraries | `ASAP7_USE_VT` | RVT LVT SLVT | registers, clock buffers, ties and taps from the lowest-leakage flavor; repair may still pick LVT and SLVT |
| libraries | `CORNERS` | slow fast | SS and FF Liberty of all flavors |
| libraries | clock wire RC | `set_wire_rc -clock -layer M5` | the tree is routed on M4 and up, not at the platform's 51 ohm/um |
| synthesis | `CORNER` | WC | the flow's default corner is the fast one |
| synthesis | `SYNTH_ARGS`, `ADDER_MAP_FILE`, `ABC_AREA` | `-noabc`, empty, 1 | as on the image pipeline, whose stock adder map was slow at its clock |
| synthesis | `DONT_USE_CELLS` | platform list and `DFFHQx4_ASAP7*` | on make's command line, since the platform overwrites the variable |
| synthesis | dont_touch attribute | removed from the netlist | the three clock-mux cells are marked on the database instead |
| floorplan | core size | 65% of the core, square | derived in the datasheet, section 10 |
| floorplan | `SETUP_SLACK_MARGIN` | 100 ps | repair at 80 ps reached 79 ps, and power recovery gives up about 30 |
| floorplan | `HOLD_SLACK_MARGIN`, `SLEW_MARGIN` | 10 ps, 10% | as on the image pipeline |
| placement | `PLACE_DENSITY_LB_ADDON` | 0.20 | as on the image pipeline, spread above the lowest density |
| clock tree | dont_touch | lifted for the tree, set again after it | the builder buffers `test_clk` ahead of the muxes |
| clock tree | `SKIP_CTS_REPAIR_TIMING` | 1 | timing is repaired in `POST_CTS_TCL` after the SDC is read again with the built tree |
| global route | `RECOVER_POWER` | 100 | stock power recovery on every path with slack |
| global route | `report_power` | slow corner when none is named | OpenSTA refuses a report with no corner once two are loaded |
| every stage | `SKIP_REPORT_METRICS` | 1 | `test_mode` selects the clocks ahead of the port budgets' reference pins |

The margin of 100 ps was not reached. Repair at global route stopped at
80.4 ps with RSZ-0062 (an earlier build with the 80 ps margin, stopped after
global route, reached 78.2 ps), and the stock power recovery then left
40.2 ps on global-route estimates. Detailed routing and extraction gave back
18 ps, so the start ends at 58.1 ps.

## 2 Figures

The start's figures are given in the table below, all from signoff's report
(`signoff/entropy-start/report.json`) unless marked. The block has two
modes, functional (`func`, `test_mode` at 0, `code_clk` and `stream_clk`)
and test (`test`, `test_mode` at 1, both domains on `test_clk`), each timed
at SS and FF.

| Figure | Start |
|---|---:|
| Die | 74.412 x 74.520 um |
| Core | 70.092 x 70.200 um (4,920.46 um2) |
| Cells at synthesis (buffers and ties aside) | 26,251 (24,534) |
| Registers | 3,363 |
| Placed instances, fill and taps aside | 26,197 |
| Standard-cell area | 3,294.39 um2 |
| Utilization by signoff: cells and taps over the whole core | 67.4% |
| Utilization by the floorplan's rule: standard cells over the core | 67.0% |
| Wire length | 82,593 um |
| Standard-cell leakage at TT | 60,221 nW |
| of it SL / L / R | 93.4% / 2.8% / 3.8% |
| func/SS setup WNS, TNS | 58.1 ps (6.1% of 950 ps), 0 |
| func/FF setup WNS, TNS | 433.1 ps, 0 |
| test/SS setup WNS, TNS | 494.0 ps, 0 |
| test/FF setup WNS, TNS | 735.1 ps, 0 |
| Worst hold func/SS, func/FF, test/SS, test/FF | 35.9, 9.8, 35.9, 9.8 ps |
| Hold violations, every scene | 0 |
| Slew misses (limit 320 ps) | 0, worst 279.2 ps at SS |
| Capacitance misses | 0, worst 9.5 fF at FF (limit 23.0 fF) |
| Fanout misses | no limit in Liberty or the SDCs |
| Clock skew, latency | 86 ps, 271 ps |
| Total power at TT on the blocks run | 12.51 mW |

Slow-corner setup slack lies inside the required 5 to 10% of the coding
period (47.5 to 95 ps). Signoff reports only the worst slack of each scene,
and TNS is 0 because every scene's worst slack is positive. The worst
setup path at SS runs from a lane's tree node register into its scale
register (`u_code.g_lane[1].u_lane.node[5]` to `code_scale[9]`), the model
read ahead of the range step. Test mode times both domains on the 2.0 ns
test clock and has more than half of it to spare.

Standard-cell leakage at TT by role and flavor comes from signoff's
`power/instances.tsv` and `scripts/roles.tcl` (clock ports `code_clk`,
`stream_clk` and `test_clk`; hold buffers by the flow's `hold` name
prefix), summed by `scripts/leakage.py`. It is given in the table below.

| Role | R nW | L nW | SL nW | Total nW | Share | Cells | Area um2 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clock network | 159 | 39 | 1,153 | 1,351 | 2.2% | 395 | 115.0 |
| registers | 741 | 0 | 2,830 | 3,572 | 5.9% | 3,363 | 992.6 |
| port buffers | 1 | 8 | 0 | 10 | 0.0% | 26 | 1.9 |
| hold cells | 4 | 0 | 0 | 4 | 0.0% | 60 | 4.4 |
| the rest | 1,355 | 1,656 | 52,273 | 55,284 | 91.8% | 22,353 | 2,180.6 |
| all | 2,260 | 1,704 | 56,257 | 60,221 | 100% | 26,197 | 3,294.4 |

Only 5,750 cells (22%) are SL, but they give 93% of the leakage. Of the
registers, 116 are SL and leak 2,830 nW, against 741 nW for the other
3,247. Unlike the image pipeline, most of the block's logic stayed RVT.
The placement is shown in `runs/pictures/entropy_start.png` (R blue, L
orange, SL red). The SL cells sit in three patches, each around one lane's
range register.

The two utilization figures differ only by the 782 tap cells (22.8 um2),
since the block has no SRAM. The floorplan was sized so that the
synthesized area, 3,189.5 um2, is 64.8% of the core (the datasheet, section
10). After the tree, the repair steps and the hold buffers the standard
cells take 3,294.39 um2, which is 67.0% of the core, and signoff's figure,
which adds the taps, is 67.4%.

## 3 Time per stage

The flow's time per stage on three cores up to global routing and four
after it, on a machine shared with other runs, is given below, from
`entropy/full/stage_times.tsv`.

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Seconds | 99 | 70 | 210 | 607 | 2,079 | 2,190 | 201 | 5,456 |

Repair and power recovery at global route and detailed routing take four
fifths of it. Detailed routing peaked at 8.3 GB.

## 4 Sign-off

Signoff passed 25 checks on the start and found nine not applicable (lock,
frozen, macros, antenna, rebuilt, levels, goals, faults and record). It ran
in 2,130 s on two cores.

    PASS  slack        42 of 42 items passed, 760 s
      setup/func/SS: 0.058142 ns (at least 0), u_code.g_lane[1].u_lane.node[5]$_SDFFCE_PP0N_/QN
        to u_code.g_lane[1].u_lane.code_scale[9]$_DFFE_PN_/D
      hold/func/FF: 0.009836 ns (at least 0), u_fifo_in.u_sync_wr_gray.meta[1]$_DFF_PN0_/QN
        to u_fifo_in.u_sync_wr_gray.q[1]$_DFF_PN0_/D
    PASS  electrical   13 of 13 items passed, 758 s
      slew/func/SS: 0 pins over; worst _47339_/B 0.2792 ns (at most 0.32)
    PASS  equiv        5 of 5 items passed, 694 s
      registers: 3363 of 3363 registers' next states proved equal to the synthesised netlist
    PASS  routing      4 of 4 items passed, 623 s
    PASS  drc          3 of 3 items passed, 1968 s
    SIGNOFF PASS entropy-start: 25 passed; not applicable: lock, frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

The run was made with `--record`, so its 14 figures were written to
`runs/signoff.csv` and the record check had nothing to compare them with.
The DRC deck ran on 36 of the die's 64 windows, and 12,787 markers of 14
rules that stock blocks also break were not judged. LVS traced the GDS's
metal to the cells' pins, since asap7 has no LVS deck.

## 5 Baseline

The baseline is the stock tool's own post-route recovery on the start, run
as on the image pipeline by `scripts/baseline.sh entropy` and
`scripts/baseline.tcl`: `repair_timing -recover_power 100` with both
corners loaded, then detailed placement and a full detailed route of every
signal wire with the global routes kept. `baseline.sh` now takes the coder
as a variant of its own, and `baseline.tcl` reads the flow SDC from
`BASELINE_SDC`. For the image pipeline the make calls are unchanged but for
that variable, which names the same `flow.sdc` that its config passed
before (compared with a stand-in for make). The baseline was built in a
folder of its own (`entropy/baseline`, with `BASELINE_FROM` naming the
start). It changed 301 cells and rerouted 24,382 nets in 3,091 s on three
cores, with the router clean after its stubborn-tile passes. Of the changed
cells, 224 were swapped to RVT at the same size (178 from SL, 46 from L)
and 77 were downsized.

The baseline was judged by signoff in a fresh process on timing, power,
placement, routing and equiv (`make signoff-baseline-entropy`, two cores),
and its figures are set against the start's in the table below.

| Figure | Start | Baseline |
|---|---:|---:|
| Standard-cell leakage at TT (nW) | 60,220.6 | 58,271.7 (-3.2%) |
| of it SL (nW) | 56,257 | 54,400 |
| Setup WNS func/SS, func/FF (ps) | 58.1, 433.1 | 19.6, 418.3 |
| Setup WNS test/SS, test/FF (ps) | 494.0, 735.1 | 494.9, 735.9 |
| Setup TNS, every scene (ps) | 0 | 0 |
| Worst hold func/SS, func/FF (ps) | 35.9, 9.8 | 35.8, 9.8 |
| Slew pins over the limit at SS | 0 | 387 (worst 454.3 ps) |
| Capacitance misses | 0 | 0 |
| Cell area (um2) | 3,294.39 | 3,288.24 |
| Utilization by signoff | 67.4% | 67.3% |
| Total power at TT on the blocks run (mW) | 12.51 | 12.49 |
| Placement, routing, equiv | pass | pass |

The stock recovery gives 3.2% of leakage for 38.5 ps of setup WNS at the
slow corner, which leaves the baseline at 2.1% of the coding period, below
the start's window. It leaves 387 pins over the slew limit at SS, because it
downsizes drivers against estimated parasitics, as it did on the image
pipeline:

    FAIL  electrical   11 of 13 items passed, 387 s
      fail slew/func/SS: 387 pins over; worst _42284_/A2 0.4543 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 388 s
    SIGNOFF FAIL entropy-baseline (not signed off): 11 passed; failed: electrical

The test mode's setup and every scene's hold are unchanged within 1 ps.

## 6 Frozen inputs

`flow/entropy/frozen.sha256` lists the RTL and the design file, the flow
folder's SDCs, settings and hooks, `scripts/block_start.sh`,
`scripts/stage_hash.py` and the tools (the ORFS tree, OpenROAD, Yosys and
KLayout). `scripts/frozen.sh` takes the block as its second argument, and
with none it writes and checks the image pipeline's manifest exactly as
before, which was confirmed by writing that manifest again and comparing it
byte for byte. `make ci-frozen` checks both manifests and fails if either
differs, which was confirmed with one hash altered.

The design file was changed after the build (commit be615d4 adds the bench's
rate run to its list of runs), and the manifest holds the changed file.
Synthesis reads only its top and file list, which are the same. The stage
hash of `block_start.sh` covers the whole file, however, so `make
start-entropy` on this tree will build the start again from synthesis
rather than reuse it.

## 7 Not checked

The start was built once, so the spread of a rebuild is unknown, and it was
not rebuilt from the frozen tree. The sign-off runs were made with `-D
start=... -D run=...` pointing into the build cache, as `make
signoff-start-entropy` and `make signoff-baseline-entropy` would from the
checkout's `build/`, and the start's run added `--record`. The record check
compared nothing, since that run wrote the block's first rows. DRC covered
sampled windows only, and the flow's deck was not run on the whole die.

The baseline was judged on timing, power, placement, routing and equiv
only. Its DRC, LVS, drop and gate-level simulation were not run, and it was
built once. The image pipeline's baseline was not run again after the
change to `baseline.sh` and `baseline.tcl`. The Makefile's `results` target
still covers the image pipeline only.

## Judged again after the rebuild on a new machine

The start that `make start-entropy` rebuilt on the new machine was judged
by `signoff run signoff/entropy.toml` in a fresh process on 25 December
(commit 62044c5, 22 minutes beside a CI run). It passed every check, and
its main figures equal this record's: 60,220.6 nW of standard-cell leakage
at TT, func/SS setup 58.142 ps, func/FF 433.116 ps, worst hold 9.836 ps and
3,294.39 um2 of cell area. The record check passed against
`runs/signoff.csv`.

    SIGNOFF PASS entropy-start: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
