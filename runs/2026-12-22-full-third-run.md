# Full-size image pipeline: third reclaim run, passes with touched-pin timing

Run of `reclaim run flow/imgpipe/reclaim.toml` with the binary and Tcl
scripts of commit eb5d4a6 on the full-size start rebuilt by `make
start-full` from the frozen inputs (107,602 instances; 189,224 um of
detailed-route wire against the 189,225 um recorded in
`runs/2026-12-21-imgpipe-start.md`). The settings took one round, a resize
floor of 0.1 nW, twelve router threads and a four-hour limit per OpenROAD
session. The run started at 15:58 UTC under `nice -n 10`, beside two
clean-clone CI runs of the reduced block (load up to 15 on 15 cores).

## Rebuilt start

The machine that held the frozen start's database was replaced, so the
start was built again from committed files. The stage times of that build,
on ten cores, are given below (`build/imgpipe/full/stage_times.tsv`).

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Time (s) | 56 | 64 | 179 | 251 | 1,201 | 1,079 | 139 | 2,969 |

Signoff was not run on the rebuilt start in this record; the start's
figures stand in `runs/2026-12-21-imgpipe-start.md` and were made on the
database built from the same inputs.

## Passes

Each iteration of a batch's revert loop now asks the workers for the
endpoint slacks and the timing of the touched pins only (`dump_pins`), and
the batch is timed in full once at its end (datasheet, section 15.3). The
steps are given in the table below beside the second run
(`runs/2026-12-22-full-second-run.md`, commit d9a2006, every pin dumped in
every iteration).

| Step | Batches | Lines after | Time (s), this run | Time (s), second run |
|---|---:|---:|---:|---:|
| buffer trees | 4 | 4,271 | 560 | 2,244 |
| hold cells | 1 | 4,280 | 43 | 140 |
| hold pads | 0 | 4,280 | 1 | 1 |
| cell options | 19 | 10,558 | 1,281 | stopped after about 6,900 in batch 4 |

The lists of the trees and hold cells are the same length in both runs.
Over the 24 batches the workers were asked 199 times for touched pins and
the loop reverted 175 times. The passes kept 10,558 lines and declined:
clock 1,332, dont_touch 4, dont_use 13,304, hold_floor 449, macro 12,
macro_net 665, no_option 21,565, physical 53,566, port_buffer 106,
resize_floor 5,795, setup_floor 18,997, slew 182.

## Round 1 and what did not run

Round 1's ECO session started at 16:31 UTC. Its incremental detailed
route took 18 minutes on twelve threads and ended with 0 router
violations. The check after it (`check.log`) counted 75 and 99 markers
with its two tile sizes (only markers seen with both are kept), and the
repair planned 65 markers that
pair a protected net with another, most of them SRAM output nets
(`line_read`) against signal nets on M2 and a few clock leaf nets.
The repair's own detailed route stopped on
`[ERROR DRT-1231] Pin _57622_/A does not have access point` after about
four minutes, so the repair was not taken and the round's session ended
with 65 markers and no protected net changed (`eco.log`: "done: 65
violations, 0 protected nets changed"). The repair session has no
DRT-1231 retry of its own, unlike the round's route. The run was stopped
at 17:16 as the tool began to read the round's result, so no round
timing, final replay, noise run or signoff judgement of this run exists,
and the bars at full size stay open. At this pace the passes and one
round take about 1.3 hours; the final replay beside the no-edit reroute
adds one more full-size ECO route.
