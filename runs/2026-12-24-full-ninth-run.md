# Ninth full-size run, stopped after round 1

The ninth full-size run used the binary and scripts of commit e703d92, the
same tool as the eighth run (`runs/2026-12-23-full-eighth-run.md`), on the
start rebuilt on a new machine (`runs/2026-12-24-start-rebuild.md`) with its
new endpoint noise. It was started by `make reclaim-full` at 01:38 UTC and
stopped at 02:45, after round 1 had been timed, so that the machine could
measure the clock-trunk fix below. It delivered nothing.

The phases are given in the table below.

| Phase | Figures | Wall time |
|---|---|---:|
| Passes | trees 3,125 (2,473 rebuilt), 23 batches, 9,899 lines; 256 `slew` and 3,810 `reroute_floor` declines | 13 min |
| Round 1 ECO | 7,059 nets, 1,335 cells moved; route 1,173 s; 63 markers, 31 after the repair (1,038 s) | 50 min |

Round 1's scene WNS against the start, by the tool's timing, is given in
the table below, in ps.

| Scene | Start | Round 1 | Endpoint after |
|---|---:|---:|---|
| func/slow | 49.88 | 48.36 | `u_proc.g_stage[2].u_stage.product[159]` |
| func/fast | 371.16 | 371.82 | `u_proc.kernel[379]` |
| test/slow | 99.19 | 106.92 | `u_regs.reg_rdata[7]` |
| test/fast | 632.65 | 630.47 | `m_data[25]` |

`m_data[25]` fell 2.2 ps as in the eighth run's round 1 and final replay,
and the clock trunk `clknet_0_proc_clock` rose from 7.9 to 10.9 fF, as in the
start's no-edit reroute. 7 clock nets gained more than 0.5 fF. The cause
and its fix are in `runs/2026-12-24-clock-keepout.md`. The run folder is
kept as `build/imgpipe/reclaim-ninth-stopped`.
