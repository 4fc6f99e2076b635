# Whole-die DRC by the flow's deck

The flow's KLayout deck did not finish on the whole full-size die in its own
hierarchical mode. This record finds where its time and
memory go and gives the run mode of `scripts/drc_die.sh` (commit 42308d4),
which keeps every rule statement as the deck has it and changes only the
run mode, threads, tiling and grouping. All runs were made on the rebuilt
full-size start and the reduced start of 2026-12-24, beside other work, with
at most 4 threads and 10 to 12 GB a process. Per-statement times come from
marks written after every statement by the run-time copy of the deck
(`scripts/drc_deck.py`).

## 1 Where the time and memory go

Three rules reach much further than the others. ACTIVE.LUP.1 sizes by 30 um,
GATE.AUX.2 sizes by 1 mm and ACTIVE.AUX.3 checks notches up to 1 mm. KLayout
sets each tiled operation's border to the larger of `tile_borders` and the
operation's own range, so these rules take a 1 mm or 30 um border on every
tile. On the gcd block (8.7 um die) in 5 um tiles, GATE.AUX.2 took 899 s and
ACTIVE.AUX.3 346 s, against under 0.1 s flat. That is the 1 mm sizing that
stalled the earlier tiled copy.

In deep mode the latch-up sizing puts every cell into the context of
thousands of others. The earlier full-die deep run that reached 20.6 GB ended
at line 186 of the deck's text, which is file line 203, the first
ACTIVE.LUP.1 statement. In flat mode the two statements are a single merge of
about 18,000 (reduced) or 115,000 (full) polygons, each some 60 um across, that overlap thousands deep.
That merge grows much faster than the polygon count (78 s on the reduced
start, more than 69 minutes on the full die). No other rule needs more than
1 um of context.

The runs on the reduced start (imgpipe_ci, 17,633 cells, 55.0 by 58.3 um) are
listed below. The deep run is the flow's own mode with 3 threads in place of
8, because at most 4 were allowed here. The thread count does not change
markers.

| Run | Rules | Wall | Peak resident | Finished |
|---|---|---:|---:|---|
| deep, 3 threads (flow's mode) | all | 36 min 29 s | 6.07 GB | yes |
| flat, 1 thread | all | 14 min 31 s | 1.24 GB | yes |
| tiles 10 um, border 1 um, 2 threads | all but the three wide rules | 8 min 17 s | 0.78 GB | yes |
| drc_die.sh, `DRC_THREADS=1` | all, three groups | 14 min 37 s | 1.22, 1.16 and 0.72 GB (groups) | yes |

The statements that took longest on the reduced start are listed below
(seconds of wall time, and the process's peak resident MB during the
statement, which includes what earlier statements hold).

| Line | Rule | Deep (s) | Deep (MB) | Flat (s) | Flat (MB) | Tiles (s) | Tiles (MB) |
|---:|---|---:|---:|---:|---:|---:|---:|
| 204 | ACTIVE.LUP.1 | 726.6 | 5474 | 79.3 | 1202 | in wide group | |
| 203 | ACTIVE.LUP.1 | 680.9 | 5474 | 77.4 | 1238 | in wide group | |
| 340 | V1.M1.EN.1 | 123.7 | 6074 | 103.2 | 1008 | 40.8 | 736 |
| 339 | V1.M1.EN.1 | 105.9 | 5915 | 105.5 | 1008 | 34.1 | 734 |
| 345 | V1.M2.AUX.2 | 53.7 | 5876 | 46.7 | 1014 | 15.2 | 649 |
| 290 | V0.M1.AUX.3 | 28.0 | 5725 | 34.1 | 1008 | 11.2 | 550 |
| 209 | GCUT.GATE.EX.1 | 26.5 | 5521 | 28.8 | 612 | 7.9 | 524 |
| 278 | layer m1ovlp5v0 | 21.7 | 5647 | 8.8 | 790 | 12.5 | 633 |
| 173 | GATE.S.1 | 15.6 | 733 | 20.0 | 911 | 21.4 | 775 |
| 179 | GATE.ACTIVE.EX.1 | 17.2 | 728 | 10.9 | 654 | 4.9 | 515 |
| 177 | GATE.AUX.2 | 2.2 | 781 | 0.7 | 602 | in wide group | |
| 202 | ACTIVE.AUX.3 | 0.1 | 734 | 0.0 | 589 | in wide group | |
| | all statements | 2186 | 6074 | 869 | 1238 | 495 | 775 |

The full-size start (imgpipe, 107,590 cells, 131.5 by 131.5 um) ran as listed
below. The split run used the same decks and modes as `drc_die.sh`, with the
two latch-up statements in one flat process (the `wide` group of an earlier
version of the script) and the rest on 3 threads.

| Run | Rules | Wall | Peak resident | Finished |
|---|---|---:|---:|---|
| deep, 3 threads (flow's mode) | all | killed at 23 min 42 s | 8.10 GB when killed | no, killed by the 10 GB limit in line 203 (ACTIVE.LUP.1) |
| tiles 10 um, border 1 um, 3 threads | all but the three wide rules | 34 min 22 s | 2.31 GB | yes |
| flat, 1 thread | GATE.AUX.2, ACTIVE.AUX.3, both ACTIVE.LUP.1 | stopped at 69 min 47 s | 6.12 GB | no, allocation failure under the 12 GB address-space limit in line 203 (ACTIVE.LUP.1) |
| flat, 1 thread | GATE.AUX.2, ACTIVE.AUX.3 | 15 s | 0.90 GB | yes |

In deep mode the statements up to ACTIVE.AUX.3 took 488 s, gate spacing
included (GATE.S.1 101 s, GATE.ACTIVE.EX.1 130 s). The first latch-up
statement then grew by about 0.7 GB a minute for 16 minutes until it was
killed. The full-die statements that took longest are listed below.

| Line | Rule | Deep (s) | Deep (MB) | Tiles (s) | Tiles (MB) | Flat (s) | Flat (MB) |
|---:|---|---:|---:|---:|---:|---:|---:|
| 203 | ACTIVE.LUP.1 | killed after about 940 s | 8098 | in wide group | | failed after about 4170 s | 6115 |
| 204 | ACTIVE.LUP.1 | not reached | | in wide group | | not reached | |
| 340 | V1.M1.EN.1 | not reached | | 163.1 | 2314 | | |
| 339 | V1.M1.EN.1 | not reached | | 155.7 | 2306 | | |
| 179 | GATE.ACTIVE.EX.1 | 129.6 | 2093 | 20.8 | 1612 | | |
| 173 | GATE.S.1 | 101.4 | 2479 | 94.9 | 1960 | | |
| 297 | M1.S.3 | not reached | | 69.1 | 1802 | | |
| 345 | V1.M2.AUX.2 | not reached | | 64.8 | 1830 | | |
| 298 | M1.S.4-5 | not reached | | 61.8 | 1805 | | |
| 177 | GATE.AUX.2 | 11.1 | 2494 | in wide group | | 11.2 | 926 |
| 202 | ACTIVE.AUX.3 | 0.7 | 2084 | in wide group | | 1.4 | 692 |
| | statements run | 488 | 2547 | 2057 | 2314 | | |

Every statement's figures are in `rules.tsv` and `marks.tsv` of each run
under `/var/cache/alotau-pwr/drc-work` (`red-deep`, `red-flat`, `red-t10`,
`red-die`, `full-deep`, `full-die`).

## 2 Markers against the flow's own mode

On the reduced start the tiled rest matched the deep run on every rule,
compared by `drc_modes.py`. The rules with markers are listed below. All
others had none in either run.

| Rule | Deep markers | Tiled markers | Area (um2) | Area differing |
|---|---:|---:|---:|---:|
| LIG.LISD.S.7 | 1540 | 1540 | 0.374220 | 0 |
| LIG.S.4-5 | 811 | 813 | 0.016271 | 0 |
| LIG.SDT.S.8 | 348 | 348 | 0.019575 | 0 |
| M1.S.2 | 75 | 75 | 0.016624 | 0 |
| M1.S.6 | 245 | 246 | 0.008100 | 0 |
| M4.S.3 | 2 | 2 | 0.000007 | 0 |
| M4.S.4 | 2 | 2 | 0.000007 | 0 |
| M4.S.5 | 78 | 78 | 0.000249 | 0 |
| M5.S.5 | 8 | 8 | 0.000065 | 0 |
| V0.S.1 | 733 | 733 | 0.014204 | 0 |
| V1.S.4 | 1584 | 1585 | 0.035544 | 0 |
| V2.M3.AUX.2 | 1358 | 1358 | 0.439992 | 0 |
| V4.M5.AUX.2 | 3596 | 3596 | 2.071296 | 0 |
| V5.M6.AUX.2 | 698 | 719 | 2.993664 | 0 |

The covered area is the same for every rule. The counts differ in four rules
because a marker that crosses a tile edge is reported as two parts. A
comparison of a start with a result is therefore only meaningful between two
runs of `drc_die.sh`, which use the same tile grid on the same die.

The three wide rules found no marker on the reduced start, in deep mode and in
flat mode alike. Agreement of two empty results says little about a layout
that breaks those rules.

`drc_die.sh` itself, run on the reduced start with one thread for the rest
(the machine's other work held the threads), finished every rule statement
and wrote 11,103 markers. `drc_modes.py` found the same area as the deep run
for every rule, and `drc_compare.py` found the same markers, by rule and
shape, as the separate tiled run. A run of it that was killed part way wrote
no `markers.lyrdb`, listed all 258 rules as unfinished and exited 1.

## 3 Whole-die result of the full-size start

Under the limits of the first runs the whole die did not finish: the two
ACTIVE.LUP.1 statements were killed at 8.1 GB in deep mode, and flat they
ran for 70 minutes and then failed to allocate under the 12 GB
address-space limit at 6.1 GB resident. Tiles would need a border as large
as the die for that statement's `not_interacting` to see whole merged
polygons, which is flat mode again.

`drc_die.sh` (commit f98184a, with `DRC_MEMORY_KB=40000000`, now the
default, and two threads for the rest) then ran end to end on the
full-size start beside a CI run, and every one of the 265 statements
finished in 4,728 s. The latch-up statements took 4,710 and 4,449 s at a
peak of 10.0 and 10.2 GB resident and found no marker. The tiled rest took
3,214 s at 2.2 GB.

    drc_collect.py: all 265 rule statements finished
    drc_die.sh: 54733 markers in .../drc-die/start/markers.lyrdb, 4728 s

GATE.AUX.2 and ACTIVE.AUX.3, run again flat on their own, found no marker.

The markers of the full-size start are counted by rule below. Every rule in it is in signoff's list of rules that stock blocks break.

| Rule | Markers |
|---|---:|
| GATE.S.1 | 55 |
| LIG.LISD.S.7 | 5134 |
| LIG.S.4-5 | 5818 |
| LIG.SDT.S.8 | 1253 |
| M1.S.2 | 253 |
| M1.S.6 | 147 |
| M4.S.3 | 25 |
| M4.S.4 | 5 |
| M4.S.5 | 602 |
| M5.S.5 | 26 |
| V0.S.1 | 2547 |
| V1.S.4 | 8434 |
| V2.M3.AUX.2 | 7416 |
| V4.M5.AUX.2 | 19232 |
| V5.M6.AUX.2 | 3786 |
| total | 54733 |

## 4 Not done or not checked

- The flow's own mode was not run with 8 threads, and it did not finish on
  the full die, so the full-die markers are compared with no reference.
- Tiled results are exact only for operations whose range is at most the
  1 um border. Operations with no fixed range (area, holes, bounding-box
  filters, interacting) see 1 um around a tile. They matched deep mode on
  the reduced start, which is evidence and not proof for other layouts.
- No reclaim result was run, so `drc_compare.py` between a start and a result
  on the whole die was not exercised.
