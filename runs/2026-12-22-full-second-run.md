# Full-size image pipeline: second reclaim run, stopped in the passes

Run of `reclaim run flow/imgpipe/reclaim.toml` with the binary of commit
d9a2006 on the frozen full-size start of commit 8e495b9 (107,602
instances, 49.9 ps setup slack at SS). The settings took one round, a
resize floor of 0.1 nW, twelve router threads and a four-hour limit per
OpenROAD session. The ECO script was to be that of commit 56ea5b3, put in
place before any session ran. The run started at 04:26 UTC and was
stopped at 07:03, in the cell options, because at its pace the
passes would have ended after 11:00. The machine ran CI and reduced-block
replays beside it (load 10 to 16 on 15 cores).

## Passes

The steps that finished are given in the table below.

| Step | Batches | Lines after | Time (s) |
|---|---:|---:|---:|
| buffer trees | 4 | 4,271 | 2,244 |
| hold cells | 1 | 4,280 | 140 |
| hold pads | 0 | 4,280 | 1 |
| cell options | 4 started, 3 done | - | stopped after about 6,900 |

The time goes to the revert loop of each batch. Every iteration of the
loop dumps the timing of every pin in all four scenes (57 s a dump on
average in the func/slow worker) and reverts one edit for each endpoint
still below its spending floor, so a batch whose first estimate is off
needs many iterations. The dumps of the func/slow worker by batch are
listed below (batches 1 to 4 are trees, 5 hold cells, 6 to 9 cell options).

| Batch | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 (stopped) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Full timing dumps | 18 | 7 | 11 | 1 | 2 | 22 | 28 | 16 | 37 |
| Time in dumps (s) | 780 | 374 | 565 | 62 | 113 | 1,184 | 1,427 | 801 | 2,114 |

The datasheet (section 15.3) asks the workers for the endpoint slacks and
the timing of the touched pins in this loop, not for every pin, and the
endpoint dump alone takes about 2.4 s a scene. Changing the loop to that,
with one full dump at the end of each batch, was started and is not part
of this revision.

## Not run

No ECO round, final replay, noise run or signoff judgement ran, so this
run has no figures for the bars. The list of the passes was not written,
since the run writes it only when the passes end.
