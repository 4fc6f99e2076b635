# Full-size image pipeline: fifth reclaim run, delivered and judged by signoff

Run of `reclaim run flow/imgpipe/reclaim.toml` on the frozen full-size
start (107,602 instances, 189,224 um of detailed-route wire), with the
binary and Tcl scripts of commit 1dc4e2d copied into a folder of their own
before the start. The settings were one round, a setup guard of 12 ps and a
hold guard of 5 ps, a resize floor of 0.1 nW and twelve router threads. In
this commit a run is made again with raised guards only where it falls back
(datasheet, section 13.1). The run started at 23:57 UTC under `nice -n 5`,
with a clean-clone CI run beside its passes, and ended at 02:42 UTC with
exit code 0 after 2 hours 44 minutes.

## Passes and round 1

| Step | Batches | Lines after | Time (s) |
|---|---:|---:|---:|
| buffer trees | 4 | 4,230 | 580 |
| hold cells | 1 | 4,239 | 43 |
| hold pads | 0 | 4,239 | 0 |
| cell options | 21 | 8,580 | 1,574 |

The passes kept the same 8,580 lines as the fourth run's first pass.
Round 1's ECO session (00:35 to 01:08 UTC) rerouted 8,294 nets with the
protected nets held and moved 1,451 cells in legalization (218 s). The
route took 821 s and ended with 0 violations, and the check after it
found 76 markers. The repair (869 s) stopped once on DRT-1231 at
`_57622_/A`, as in the fourth run, retried, and left 44 markers.

The start's own count came from a no-edit session (01:09 to 01:27 UTC),
whose repair took 17 markers to 0, so the start counts 0. (In the fourth
run the same session kept 17, because its repair script was overwritten
while it ran.) Round 1 failed on 44 routing faults and four timing misses:

    u_proc.g_stage\[2\].u_stage.product\[157\]$_DFF_P_/D setup slack 49.388 bar 49.877
    u_proc.g_stage\[2\].u_stage.product\[159\]$_DFF_P_/D setup slack 47.305 bar 49.877
    m_data\[25\]$_DFFE_PP_/D setup slack 631.676 bar 632.647
    u_proc.kernel\[354\]$_DFFE_PN0P_/D hold slack -3.164 bar 0.000

The back-off cut the list to 8,093 lines.

## Final replay, noise and repair

The final replay and the no-edit reroute ran side by side from 01:28 UTC.

| Session | Nets rerouted | Route (s) | Markers before, after repair | DRT-1231 retries in the repair |
|---|---:|---:|---|---:|
| no-edit reroute | 8,906 | 835 | 39, repair not taken | 0 |
| final replay | 7,349 | 1,193 | 42, 0 | 1 (`_57622_/A`) |
| repaired replay | 7,347 | 811 | 42, 0 | 1 (`_57622_/A`) |

The no-edit reroute measured 23.235 ps of setup and 11.735 ps of hold
noise, against 22.8 and 11.8 ps on the 8,853 nets of the fourth run. The
final replay met every timing floor within that noise, with two setup
endpoints accepted below their bar floor (`u_proc.kernel[379]` at func/FF,
370.8 against 371.2 ps, and `m_data[25]` at test/FF, 632.3 against 632.6
ps). It failed on 10 slew misses (5 pins in each mode at SS), all on the
nets `u_proc.g_stage[1].u_stage.access_data[19]` and `[9]`, where the
buffer trees had removed a chain of two BUFx4f wire repeaters placed by the
stock flow. After the removal the inverter INVx1 `_78961_` drives about
100 um of wire:

| Figure on `access_data[19]` at SS | Start | Round 1 | Final replay |
|---|---:|---:|---:|
| net load (fF) | 2.6 | 15.0 | 18.9 |
| slew at `place8165/A` (ps) | 26.8 | 269.7 | 345.2 |

The same edit in two ECO routes gave 26% more load in the second, so the
slew passed the 304 ps spending ceiling in round 1 and missed the 320 ps
limit in the final replay. The one repair backed off the two groups (four
`remove_buffer` and two `reroute` lines, reason `backoff_electric`) and
replayed the remaining 8,089 lines (02:10 to 02:41 UTC), which passed. The
measured noise exceeded the guards, but the replay had passed with it, so
its list was delivered.

## Result judged by signoff

Signoff in a fresh process (`signoff run signoff/imgpipe.toml --only
timing,power,placement,routing,equiv -D stage=reclaim`, after
`scripts/result.sh full`, `build/signoff/imgpipe-reclaim-fifth`) against
the start judged the same way (`build/signoff/imgpipe-start-fresh`), with
the table made by `scripts/bars.py` and the run's summary for the noise
allowance:

| Figure | Start | Result | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 109,336.1 (-29.7%) | met |
| of it SL / L / R (nW) | 147,903 / 2,669 / 5,040 | 100,900 / 3,249 / 5,187 | |
| func/SS setup WNS, TNS (ps) | 49.9, 0 | 50.8, 0 | met |
| func/FF setup WNS, TNS (ps) | 371.2, 0 | 370.8, 0 | met within noise (22.8 ps) |
| test/SS setup WNS, TNS (ps) | 104.6, 0 | 114.3, 0 | met |
| test/FF setup WNS, TNS (ps) | 636.0, 0 | 636.1, 0 | met |
| worst hold SS, func and test (ps) | 33.1 | 33.1 | met |
| worst hold FF, func (ps) | 5.3 | 7.2 | met |
| worst hold FF, test (ps) | 5.3 | 3.1 | met (no violation) |
| slew pins over their limit | 4 | 4 (the same pins) | met |
| capacitance pins over their limit | 0 | 0 | met |
| cell area (um2) | 7,339.83 | 7,224.65 (-115.18) | met |
| placement, routing, equiv | pass | pass | met |

Signoff's electrical check fails on the result as on the start, on the
start's own 4 slew pins (worst `place7995/A`, 331.2 ps against 330.7 ps at
the start). Its slack, corners, parasitics, clocks, constraints,
exceptions and SDC checks pass. The tool's own figure for the leakage cut
is 31.7% (211,643 to 144,497 nW, Liberty's state average), and its
summary gives 1,659 buffer removals, 106 buffer inserts, 2,547 resizes,
2,246 swaps and 1,531 reroutes.

## Protected wires

The ECO report of the delivered replay gives 0 of 1,143 protected nets
changed. A dump of the wires of those 1,143 nets from the start and from the
delivered database by `scripts/ci/protected.tcl`, apart from the ECO
session, gave identical files.

## Replay

`reclaim replay flow/imgpipe/reclaim.toml` of the delivered list on a fresh
copy of the start (02:59 to 03:32 UTC, with the same binary and scripts)
replayed 8,089 lines with 0 DRC markers after its repair (which again
retried once on DRT-1231 at `_57622_/A`) and 0 protected nets changed. The
canonical dumps of the delivered and the replayed databases by
`tcl/canonical.tcl` are identical (335,147 lines).

## Time

| Phase | Time |
|---|---:|
| passes | 37 min |
| round 1 ECO session, with its repair | 33 min |
| start's no-edit count | 18 min |
| back-off | 1 min |
| final replay beside the no-edit reroute | 41 min |
| repair: back-off and replay | 33 min |
| whole run | 2 h 44 min |

The summary gives 4,696 s of the tool's own work (timing workers included),
5,158 s of routing and 16 s of extraction.

## Layout checks

A second signoff run on the result (`--only drc,lvs,antenna`,
`build/signoff/imgpipe-reclaim-fifth-layout`) passed drc on 40 of the die's
196 windows (441 s) and lvs (56 s), as on the start. Its antenna check is
not applicable, since the kit has no antenna rules.

    PASS  lvs          7 of 7 items passed, 56 s
    PASS  drc          3 of 3 items passed, 441 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
            note: 14031 markers lie in 14 rules that stock blocks break too, and are not judged

## Not checked here

Signoff's bench, coverage and mutants checks judge the RTL and its bench,
which the ECO does not change, and were not run on the result. Its gate
simulation and IR checks were not run on it either, and the netlist rests
on the equiv check alone. drc covered 40 of 196 windows.
