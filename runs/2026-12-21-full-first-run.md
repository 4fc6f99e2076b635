# Full-size image pipeline: first reclaim run

Run of `reclaim run` at commit 3cee9cf (the tool as landed before this
revision) on the full-size image pipeline start of commit 354e64d
(`SETUP_SLACK_MARGIN` 60, 107,602 instances, 36.2 ps setup slack at SS),
with the settings of `flow/imgpipe/reclaim.toml` pointed at that start,
four router threads and four timer workers on a machine shared with the
flow runs of the frozen start (load 10 to 20). It was the first run of the
tool at full size and was made to find what breaks there. The frozen start
of commit 8e495b9 was built while it ran.

## Passes

The passes kept 11,863 lines in 23 batches. Their times and the edits in
round 1's list are given in the table below.

| Step | Batches | Lines after | Time (s) |
|---|---:|---:|---:|
| buffer trees (5 programme passes, 4,447 trees rebuilt) | 4 | 3,936 | 1,865 |
| hold cells | 3 | 3,954 | 225 |
| hold pads | 0 | 3,954 | 1 |
| cell options | 16 | 11,863 | 4,348 |

| Edit | Lines |
|---|---:|
| resize | 5,440 |
| swap | 2,934 |
| remove_buffer | 1,775 |
| reroute | 1,658 |
| insert_buffer | 56 |

The largest declines were `physical` (53,350 filler, tap and decap
instances), `setup_floor` (23,082), `no_option` (22,196), `dont_use`
(13,426) and `clock` (1,344). Nearly all of the passes' time is the timers'
full dumps: a timing dump of one scene took 59 s on average (85 dumps in
the func/slow worker), and every batch and every revert dumps all four
scenes.

## Round 1

The round's ECO session reroutes every net of a resized cell, so the list
rerouted most of the die. Its detailed route computed pin access for all
instances in 11.6 minutes and needed 24 minutes for the first pass, which
left 10,094 violations. The session passed the run's one-hour limit
(`run.timeout` = 3,600 s) in the second pass, and the run stopped with exit
code 4:

    reclaim: passes kept 11863 lines in 23 batches; declined {...}
    reclaim: the ECO session took longer than 3600 s; see .../rounds/round_1/eco/eco.log

No round finished, so there is no result of the run itself.

## Replay of round 1's list

Round 1's list was then replayed on a fresh copy of the same start with
`reclaim replay` at commit 194ad24 (the ECO session with the DRC check
after the route), eight router threads and a four-hour limit.

The session legalized 3,071 moved cells in 695 s, rerouted 13,944 of
55,572 nets and routed them in 3,584 s on eight threads, with the router
reporting no violation. Its check after the route then kept 185 markers,
and listed 131 pins of resized cells under held metal:

    reclaim: replayed 11863 lines: 185 DRC markers, 0 protected nets changed
    route_violations 185   router_violations 0   seconds_route 3584.0   seconds_check 142.0

The replayed database was judged by signoff in a fresh process (`signoff
run signoff/imgpipe.toml --only timing,power,placement,routing,equiv`,
`run` at the replay, `start` at the start of commit 354e64d), and set
against signoff's full run on that start by `scripts/bars.py`. No noise
allowance is applied, since no noise run was made.

| Figure | Start | Replay of round 1's list | Bar |
|---|---:|---:|---|
| Standard-cell leakage at TT (nW) | 145,602.8 | 83,904.2 (-42.4%) | met |
| of it SL / L / R (nW) | 137,932 / 2,504 / 5,167 | 75,083 / 3,428 / 5,393 | |
| Setup WNS func/SS, func/FF (ps) | 36.2, 322.6 | 36.3, 328.8 | met |
| Setup WNS test/SS, test/FF (ps) | 68.6, 629.3 | 77.8, 629.3 | met |
| Setup TNS, every scene (ps) | 0 | 0 | met |
| Worst hold func/SS, func/FF (ps) | 36.6, 7.5 | 36.1, 0.7 | met |
| Worst hold test/SS, test/FF (ps) | 36.6, 6.6 | 36.1, -4.1 | missed (1 endpoint) |
| Slew pins over the limit at SS | 7 (worst 334.3 ps) | 4 (worst 328.4 ps) | met |
| Capacitance pins over the limit | 0 | 0 | met |
| Cell area (um2) | 7,348.87 | 7,262.28 | met |
| Placement, equiv | pass, pass | pass, pass | met |
| Routing | pass | 186 markers | missed |

The list cut standard-cell leakage by 42.4% at TT by signoff's own table,
twice the requirement, with no setup loss in any scene and less area. It is
not a deliverable: the hold miss and the markers are what the rounds'
back-off exists for, and no round ran. The hold miss is one crossing
synchronizer input in test mode:

    fail hold/test/FF: -0.004139 ns (at least 0), u_fifo_in.wr_binary[3]$_DFF_PN0_/QN
      to u_fifo_in.u_sync_wr_gray.meta[3]$_DFF_PN0_/D; 1 of 7529 endpoints miss

The markers are of the two kinds found on the reduced block: 92 shorts on
M2, of the kind where a resized cell has an M2 pin under a held clock or
SRAM-pin wire (the session listed 131 such pins before the route), and 70
corner-spacing, 21 end-of-line keep-out and 3 spacing markers beside held
wires. The shorts were not matched one by one with the listed pins:

    fail shorts: 91 shorts
    fail rules/Corner_Spacing/M3: 47 ... _00221_ and clknet_5_4__leaf_proc_clock at 28.863 53.357 um, ...

## Not checked

The replay is the list before any back-off, so it shows what the passes
chose, not what a finished run would deliver. The noise run, the final
replay and the fall-back did not run at full size.
