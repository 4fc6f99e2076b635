# Image pipeline start at full size

The start is the full-size image pipeline (designs/imgpipe.json, 51,494
cells at synthesis, twelve fakeram7_256x32) taken through the stock flow
(OpenROAD-flow-scripts, asap7) with all three Vt flavors allowed and the
flow's own repair and power recovery on. It is the database that reclaim is
judged on, so its inputs are frozen in `flow/imgpipe/frozen.sha256` (written
by `scripts/frozen.sh write`, checked in CI by `make ci-frozen`). It is built
by `make start-full` from commit 8e495b9 and judged by `make
signoff-start-full` in a fresh process (signoff 1.6d).

## 1 Flow settings

The settings that differ from the stock flow are listed in the table below,
by stage.

| Stage | Setting | Value | Reason |
|---|---|---|---|
| libraries | `ASAP7_USE_VT` | RVT LVT SLVT | RVT first gives registers, clock buffers, ties and taps the lowest leakage; repair may still pick LVT and SLVT |
| libraries | `CORNERS` | slow fast | SS and FF Liberty of all flavors and the SRAM's one view in each |
| libraries | clock wire RC | `set_wire_rc -clock -layer M5` | the tree is routed on M4 and up, not at the platform's 51 ohm/um |
| synthesis | `CORNER` | WC | the flow's default corner is the fast one |
| synthesis | `SYNTH_ARGS`, `ADDER_MAP_FILE` | `-noabc`, empty | the stock adder map is slow at this clock |
| synthesis | `ABC_AREA` | 1 | the ABC script that maps for delay; 46 ps better at placement than the speed script |
| synthesis | `DONT_USE_CELLS` | platform list and `DFFHQx4_ASAP7*` | on make's command line, since the platform overwrites the variable |
| synthesis | dont_touch attribute | removed from the netlist | OpenROAD's Verilog reader stops on `dont_touch = "true"`; the four clock-mux cells are marked on the database instead |
| floorplan | core size | 65% of the core outside SRAMs and halos | derived in the image pipeline datasheet, section 9 |
| floorplan | `SETUP_SLACK_MARGIN` | 80 ps | the stock power recovery at global route gives up about 30 ps of it (section 4) |
| floorplan | `HOLD_SLACK_MARGIN` | 10 ps | the stock 0 leaves fast-corner endpoints a few ps above zero |
| floorplan | `SLEW_MARGIN` | 10% | global-route estimates fell 14 ps short of extracted slew |
| clock tree | `SKIP_CTS_REPAIR_TIMING` | 1 | timing is repaired in `POST_CTS_TCL` after the SDC is read again with the built tree |
| clock tree | SRAM clocks | own buffer beside each SRAM | the pins are off the tree while it is built, then each gets a copy of the nearest leaf buffer |
| global route | `RECOVER_POWER` | 100 | stock power recovery on every path with slack |

Last-gasp repair is left on, so the start is the best that the stock
repair gives. The order RVT LVT SLVT was measured against the other two on
the reduced block (`runs/2026-12-21-vt-order.md`): it leaks least and is the
only one inside the setup window there.

## 2 Figures

The start's figures are given in the table below, all from signoff's report
(`build/signoff/imgpipe-start/report.json`) unless marked. The earlier start
of commit 354e64d (`SETUP_SLACK_MARGIN` 60, no `SLEW_MARGIN`), on which the
first full-size reclaim run was made, is given beside it.

| Figure | Start (8e495b9) | Earlier start (354e64d) |
|---|---:|---:|
| Die | 131.54 x 131.49 um | the same |
| Core | 127.22 x 127.17 um | the same |
| Cells at synthesis (buffers and ties aside) | 48,156 | 48,156 |
| Registers | 7,054 | 7,054 |
| Placed instances, fill and taps aside | 55,305 | 55,503 |
| Standard-cell area | 7,339.83 um2 | 7,348.87 um2 |
| Utilization by signoff: cells, taps and SRAMs over the whole core | 72.0% | 72.1% |
| Utilization by the floorplan's rule: standard cells over the core outside SRAMs and halos | 69.7% | 69.8% |
| Wire length | 189,225 um | 188,792 um |
| Standard-cell leakage at TT | 155,611 nW | 145,603 nW |
| of it SL / L / R | 95.0% / 1.7% / 3.2% | 94.7% / 1.7% / 3.5% |
| SRAM leakage at TT (not counted) | 1,546,800 nW | 1,546,800 nW |
| func/SS setup WNS, TNS | 49.9 ps (6.2% of 800 ps), 0 | 36.2 ps (4.5%), 0 |
| func/FF setup WNS, TNS | 371.2 ps, 0 | 322.6 ps, 0 |
| test/SS setup WNS, TNS | 104.6 ps, 0 | 68.6 ps, 0 |
| test/FF setup WNS, TNS | 636.0 ps, 0 | 629.3 ps, 0 |
| Worst hold func/SS, func/FF, test/SS, test/FF | 33.1, 5.3, 33.1, 5.3 ps | 36.6, 7.5, 36.6, 6.6 ps |
| Hold violations, every scene | 0 | 0 |
| Slew misses at SS (limit 320 ps) | 4 pins, worst 330.7 ps | 7 pins, worst 334.3 ps |
| Capacitance misses | 0 | 0 |
| Fanout misses | no limit in Liberty or the SDCs | the same |
| Clock skew, latency | 105 ps, 340 ps | 116 ps, 341 ps |

Slow-corner setup slack lies inside the required 5 to 10% of the processing
period. The earlier start missed it by 3.8 ps: the repair at global route
reached its 60 ps margin and the stock power recovery then gave up about 30
ps, so the margin was raised to 80 ps.

Standard-cell leakage at TT by role and flavor comes from signoff's
`power/instances.tsv` and `scripts/roles.tcl` (roles by connectivity, hold
buffers by the flow's `hold` name prefix), summed by `scripts/leakage.py`.
It is given in the table below.

| Role | R nW | L nW | SL nW | Total nW | Share | Cells | Area um2 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clock network | 365 | 158 | 1,679 | 2,202 | 1.4% | 858 | 263.4 |
| registers | 1,390 | 0 | 29,191 | 30,581 | 19.7% | 7,054 | 2,167.6 |
| port buffers | 6 | 41 | 0 | 47 | 0.0% | 106 | 7.9 |
| hold cells | 190 | 0 | 0 | 190 | 0.1% | 2,042 | 148.9 |
| the rest | 3,089 | 2,469 | 117,033 | 122,591 | 78.8% | 45,245 | 4,752.4 |
| all | 5,040 | 2,669 | 147,903 | 155,611 | 100% | 55,305 | 7,340.1 |

The registers are SL at full size, unlike the reduced start, where RVT
registers leak 318 nW in all: the stock repair swapped them for speed.
Nearly all other leakage is SL logic that synthesis and repair chose.

The placement is shown in `runs/pictures/imgpipe_start.png` (R blue, L
orange, SL red, SRAMs grey).

The two utilization figures count different areas. The floorplan is sized
so that the synthesized standard-cell area, 6,842 um2, is 65.0% of the core
area outside the SRAMs and their halos, 10,533 um2 (the image pipeline's
datasheet, section 9.2). After the clock tree, the repair steps and the hold
buffers the standard cells take 7,339.83 um2, which is 69.7% of the same
area. Signoff's figure divides the area of the cells, the taps and the
SRAMs (4,213.44 um2) by the whole core, 16,179 um2, and gives 72.0%.

## 3 Time per stage

The flow's time per stage on 9 cores of a machine shared with other runs
(load 10 to 20) is given below, from `build/imgpipe/full/stage_times.tsv`.

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Seconds | 138 | 143 | 533 | 749 | 3,789 | 4,083 | 305 | 9,740 |

Repair and power recovery at global route (single-threaded) and detailed
routing take four fifths of it.

## 4 Sign-off

Signoff passed 25 checks on the start, among them slack (48 of 48 items),
placement, routing, equiv, drc on 40 windows, lvs, clocks and power. It
failed electrical on the start's own slew misses:

    fail slew/func/SS: 4 pins over; worst place7995/A 0.3307 ns (at most 0.32),
      u_proc.g_stage[1].u_stage.read_current[29]$_DFF_P_/D 0.322 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 557 s
    figures: ... cell_area_um2=7339.8 ... setup_slack_ns=0.049877 hold_slack_ns=0.005307

The four pins sit on nets that the flow repaired against global-route
estimates, 10% inside the limit, and that came out 2 to 3% over it after
detailed routing and extraction. reclaim may not make them worse (its
electrical bar ceiling, datasheet section 13.2), and they stand as a known
issue of the start. The record check failed on the first run because
`runs/signoff.csv` had no rows for this start; they were written by a
second run with `--record`.

## 5 Baseline

The baseline is the stock tool's own post-route recovery on the frozen
start: `repair_timing -recover_power 100` with both corners loaded, then
detailed placement and a full detailed route of every signal wire with the
global routes kept (`scripts/baseline.sh full`, `scripts/baseline.tcl`;
with the old wires kept the router had stopped with shorts everywhere). It
changed 780 cells and rerouted 50,094 nets in 7,154 s on four loaded cores.
It was judged by signoff in a fresh process on timing, power, placement,
routing and equiv, and set against the start by `scripts/bars.py`.

| Figure | Start | Baseline |
|---|---:|---:|
| Standard-cell leakage at TT (nW) | 155,610.8 | 150,244.2 (-3.4%) |
| Setup WNS func/SS, func/FF (ps) | 49.9, 371.2 | 20.2, 365.8 |
| Setup WNS test/SS, test/FF (ps) | 104.6, 636.0 | 37.8, 554.6 |
| Setup TNS, every scene (ps) | 0 | 0 |
| Worst hold func/SS, func/FF (ps) | 33.1, 5.3 | 33.3, 2.2 |
| Slew pins over the limit at SS | 4 | 489 (worst 475.9 ps) |
| Cell area (um2) | 7,339.83 | 7,312.09 |
| Placement, routing, equiv | pass | pass |

The stock recovery gives 3.4% of leakage for 30 ps of setup WNS at the
slow corner, and leaves 489 pins over the slew limit at SS, because it
downsizes drivers against estimated parasitics:

    fail slew/func/SS: 489 pins over; worst _91871_/B2 0.4759 ns (at most 0.32)

On the reduced start of commit 354e64d's flow inputs the same baseline cut
3.9%, lost 33 ps of setup WNS at SS and passed signoff's electrical,
routing, placement, slack and equiv checks.

## 6 Not checked

The start was built once, so the spread of a rebuild is unknown. The
mutants check lists eight surviving RTL mutants (reset and constant
faults in control registers), which the bench does not catch; they bear on
the bench, not on the layout.
