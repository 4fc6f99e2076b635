# Full-size image pipeline: fourth reclaim run, first pass judged by signoff

Run of `reclaim run flow/imgpipe/reclaim.toml` on the full-size start,
which was built again by `make start-full` on a new machine (107,602
instances, 189,224 um of detailed-route wire, the same as the earlier
build). The binary is that of commit 15e3fc5. Its Tcl scripts were those of
15e3fc5, with `tcl/eco.tcl` and `tcl/repair.tcl` of af974d5 copied into the
run's script folder before round 1 began, and `tcl/repair.tcl` of 64971ea
copied in at 20:23 UTC, before the final replay (see the note at the end).
The settings were one round, a setup guard of 12 ps and a hold guard of
5 ps, a resize floor of 0.1 nW and twelve router threads. The run started
at 18:56 UTC under `nice -n 5`, beside a signoff run on the start and two
clean-clone CI runs.

## Start judged again

Signoff in a fresh process (`--only timing,power,placement,routing,equiv`,
`build/signoff/imgpipe-start-fresh`) gave the same figures as the record of
the frozen start: setup slack 49.9 ps at SS, hold 5.3 ps at FF, 155,611 nW
of standard-cell leakage at TT, and the electrical check failing on the
start's own 4 slew pins (worst `place7995/A`, 330.7 ps against 320 ps).

## Passes and round 1

| Step | Batches | Lines after | Time (s) |
|---|---:|---:|---:|
| buffer trees | 4 | 4,230 | 493 |
| hold cells | 1 | 4,239 | 41 |
| hold pads | 0 | 4,239 | 0 |
| cell options | 21 | 8,580 | 1,583 |

Declined: clock 1,332, dont_touch 4, dont_use 13,304, hold_floor 446,
macro 12, macro_net 665, no_option 21,600, physical 53,566, port_buffer
106, resize_floor 5,801, setup_floor 26,703, slew 177.

Round 1's ECO session (19:34 to 20:10 UTC) rerouted 8,294 nets with 1,119
protected nets held. The router ended with 0 violations, and the check
after it kept 76 markers, all between a protected net and another net.
The repair's first route stopped on `[ERROR DRT-1231] Pin _57622_/A does not
have access point`, the pin on which the third run's repair stopped. That
cell is a resize from XNOR2x2 in SLVT to XNOR2x1 in LVT, whose A pin lies
on M2. The retry rerouted the pin's net and got past it, but its route's
stubborn-tiles pass grew past 30 GB and the kernel killed it, so round 1
kept its 76 markers.

The start's own count came from a no-edit session (20:10 to 20:40 UTC) at
17 markers. Round 1 was judged as failed with 59 new routing faults and
four timing misses:

    u_proc.g_stage\[2\].u_stage.product\[157\]$_DFF_P_/D setup slack 49.611 bar 49.877
    u_proc.g_stage\[2\].u_stage.product\[159\]$_DFF_P_/D setup slack 47.528 bar 49.877
    m_data\[25\]$_DFFE_PP_/D setup slack 631.926 bar 632.647
    u_proc.kernel\[354\]$_DFFE_PN0P_/D hold slack -3.104 bar 0.000

The back-off cut the list to 8,041 lines (resize 2,533, swap 2,244,
remove_buffer 1,644, reroute 1,517, insert_buffer 103).

## Final replay and noise

The final replay and the no-edit reroute ran side by side from 20:40 to
21:22 UTC. Session figures from each `eco.tsv` are given below.

| Session | Nets rerouted | Route (s) | Check (s) | Repair (s) | Markers before repair | After |
|---|---:|---:|---:|---:|---:|---:|
| round 1 | 8,294 | 908 | 46 | 886 (killed) | 76 | 76 |
| start, no edit | 0 | 390 | 46 | 1,291 (failed) | 17 | 17 |
| final replay | 7,312 | 1,206 | 52 | 932 | 36 | 0 |
| noise, no edit | 8,853 | 878 | 91 | 239 (killed) | 40 | 40 |

The final replay's repair also stopped once on DRT-1231 at `_57622_/A`, and
its retry routed the 36 markers' 36 nets clean. The repaired database was
taken, with 0 markers. The noise session's repair ran out of memory beside
the final replay and was the process that the kernel killed, as commit
409914e now arranges. The tool judged the replay as passed, with one setup
endpoint below its floor within the reroute noise.

The no-edit reroute of 8,853 nets measured 22.787 ps of setup noise (at the
fast corner) and 11.801 ps of hold noise (at the slow corner), against
guards of 12 ps and 5 ps. WNS itself moved by at most 3.9 ps (test/slow)
and no TNS changed. The largest falls were at endpoints far from critical,
but the noise rule counts every endpoint. A guard below the measured noise
makes the tool run again from the start with the guards raised to the
noise (datasheet, section 13.1), so the first pass's result in `final/` is
not the tool's delivered output.

## First pass judged by signoff

The first pass's final database (`final/eco/design.odb`) was made into a
result by `scripts/result.sh full` and judged by signoff in a fresh process
(`build/signoff/imgpipe-reclaim-pass1`, same checks as the start).
`scripts/bars.py` gave the table below. The setup allowance is the measured
noise of each scene (func/slow and test/slow 19.0 ps, func/fast and
test/fast 22.8 ps), and no TNS allowance, since every start slack exceeds
the noise.

| Figure | Start | Result | Bar |
|---|---:|---:|---|
| standard-cell leakage at TT (nW) | 155,610.8 | 109,408.0 (-29.7%) | met |
| of it SLVT / LVT / RVT (nW) | 147,903 / 2,669 / 5,040 | 100,960 / 3,256 / 5,193 | |
| func/SS setup WNS, TNS (ps) | 49.9, 0 | 50.5, 0 | met |
| func/FF setup WNS, TNS (ps) | 371.2, 0 | 371.2, 0 | met |
| test/SS setup WNS, TNS (ps) | 104.6, 0 | 111.5, 0 | met |
| test/FF setup WNS, TNS (ps) | 636.0, 0 | 635.2, 0 | met within noise |
| worst hold SS, func and test (ps) | 33.1 | 33.1 | met |
| worst hold FF, func (ps) | 5.3 | 6.9 | met |
| worst hold FF, test (ps) | 5.3 | 2.9 | met (no violation) |
| slew pins over their limit | 4 | 4 (the same pins) | met, each pin 4.5 ps worse, within the margin |
| capacitance pins over their limit | 0 | 0 | met |
| cell area (um2) | 7,339.83 | 7,227.23 | met |
| placement, routing, equiv | pass | pass | met |

Signoff's electrical check fails on the result as on the start, for the
same 4 pins on the net `u_proc.g_stage[1].u_stage.access_data[29]`. Their
slews rose from 330.7, 322.0, 320.3 and 320.3 ps to 335.4, 326.5, 324.8 and
324.8 ps. No line edits that net, its driver `_94421_` or its loads, and
neither that net nor the driver's input net was rerouted. The tool's own
timing of the final replay gave the same 335.4 ps. Comparing the start's
SPEF with the final replay's shows the net's load rising from 20.16 to
20.44 fF at SS, with its coupling to `access_data[26]` up 0.51 fF, to
`net8922` and `_00227_` (both rerouted) up 0.19 and 0.18 fF, and to
`net9386` down 0.45 fF, so the rise comes from neighbouring wires that the
ECO route moved. The datasheet's bar ceiling for a pin over its limit at
the start is its start value plus the margin (section 13.2, 16 ps here),
so the drift is within it and is no new violation.

## Second pass

The second pass started at 21:25 UTC with the guards raised to the
measured noise (22.8 ps setup, 11.8 ps hold), beside two CI runs and the
signoff run above. Its steps are given below.

| Step | Batches | Lines after | Time (s) |
|---|---:|---:|---:|
| buffer trees | 4 | 1,591 | 1,098 |
| hold cells | 1 | 1,600 | 67 |
| hold pads | 1 | 1,626 | 48 |
| cell options | 20 | 4,352 | 2,639 |

The wider guards declined more: setup_floor 33,656, hold_floor 1,080,
slew 951 and cap 1. Round 1's ECO session (22:27 to 23:01 UTC) rerouted
5,537 nets in a 993 s route; the check kept 52 markers, and the repair,
with no DRT-1231 this time, left 28 and was taken (747 s). Against the
start's 17 the round was judged as failed on 11 routing faults, with no
timing miss:

    reclaim: round 1: 4352 lines, 11 routing or placement faults

The run was stopped at 23:13 UTC as its back-off began. The second pass's
final replay, its delivered output and its summary do not exist, and its
round 1 list was not judged by signoff.

## Note on the scripts

`tcl/repair.tcl` of 64971ea was copied over the run's copy while the
no-edit start session's repair was running. That session reads its script
as it goes, so it stopped with `invalid command name "file4"` after its
route and extraction, and its repair was counted as failed (17 markers
kept). Round 1's repair also failed, so both counts are unrepaired. A
script that a running session reads is only ever replaced by renaming a
new file into place.
