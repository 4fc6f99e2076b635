# Full-size start rebuilt on a new machine, and CI with an empty cache

The machine was replaced, and with it the build cache under
`/var/cache/alotau-pwr`. The full-size image pipeline start was rebuilt from
its frozen inputs by `make start-full` (commit e703d92, ten cores, with a
clean-clone CI run beside it for its first 30 minutes), judged by signoff in
a fresh process, and its endpoint noise measured again by `reclaim noise`.

## 1 Start

The flow's time per stage, from `build/imgpipe/full/stage_times.tsv`, is
given in the table below. The whole start took 60 minutes, against 9,740 s
on a loaded machine in the start record.

| Stage | synth | floorplan | place | cts | grt | route | finish | total |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Seconds | 60 | 75 | 217 | 323 | 1,589 | 1,151 | 132 | 3,547 |

Signoff (`make signoff-start-full`, all checks) gave the figures of the
frozen start's record to the last digit: standard-cell leakage at TT
155,611 nW, func/SS setup 49.877 ps, test/FF setup 635.956 ps, worst hold
5.307 ps, cell area 7,339.8 um2, 72.0% by signoff's definition, and the same
four slew pins of the start's own (worst `place7995/A` at 0.3307 ns), so
it failed electrical as before and passed the other 26 checks.

    SIGNOFF FAIL imgpipe-start (not signed off): 26 passed; failed: electrical

`make results` stopped at that point, because the start's sign-off exits 1
on its own slew pins. The stages after it were run by their own targets.

## 2 Endpoint noise of the start

`make noise-start-full` rerouted all 54,223 unprotected signal nets with no
edit (44 minutes, beside the start's sign-off). Its scene figures, in ps,
are given in the table below with the earlier measurement on the same start
(`runs/2026-12-23-noise-start.md`), whose repair had been killed for memory.

| Scene | Setup loss | Hold loss | WNS start | WNS after, now | WNS after, before |
|---|---:|---:|---:|---:|---:|
| func/slow | 29.2 | 30.9 | 49.9 | 50.7 | 50.7 |
| func/fast | 31.9 | 12.3 | 371.2 | 375.8 | 375.8 |
| test/slow | 29.2 | 30.9 | 99.2 | 87.4 | 86.4 |
| test/fast | 31.9 | 12.3 | 632.6 | 631.4 | 632.1 |

The repair left 21 markers of 138. The test/slow WNS fell 11.7 ps. Its
endpoint, `u_regs.reg_rdata[8]`, starts at the input port `reg_addr[1]`,
whose input delay is referenced to a register clock pin, so its slack
carries the processing clock's latency. Traced by OpenROAD on both
databases, 3.6 ps of the loss is later launch latency, 3.9 ps the port's
own net (5.9 to 7.8 fF) and the rest spread over the data path. The latency
came from the clock trunk `clknet_0_proc_clock`, which rose from 7.9 to
11.1 fF, 2.7 fF of it from one net, `net7671`, on the track beside it. The
clock tree is routed under a non-default rule of double spacing, and the ECO
session held the trunk as special wiring, which the router spaces by the
layer's own rule. The same trunk gained 3.0 fF in round 1 of the ninth
full-size run, where `m_data[25]`, the test/FF WNS endpoint that failed the
eighth run, fell 2.2 ps again. The fix is in `runs/2026-12-24-clock-keepout.md`.

## 3 CI with an empty cache

A clean clone of e703d92 ran `.ci/run` with an empty HOME while the
full-size start was being built. It built the reduced start through the
stock flow and passed every part in 29.9 minutes, as the table below
gives.

| Part | Seconds | Result |
|---|---:|---|
| frozen | 1 | passed |
| unit | 614 | passed |
| tcl | 86 | passed |
| start (built) | 777 | passed |
| e2e | 623 | passed |
| replay | 394 | passed |
| protected | 1 | passed |
| signoff | 195 | passed |
| faults | 484 | passed |

Two no-edit replays of that run's final list, run side by side with the
same binary and scripts, wrote the same DEF, and the same as the run's own
no-edit reroute, so the ECO route is repeatable on this machine.
