#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# drc_die.sh : the flow's KLayout deck on a whole die
# ----------------------------------------------------------------------------
set -euo pipefail

gds=${1:?usage: drc_die.sh GDS OUT_FOLDER}
out=${2:?usage: drc_die.sh GDS OUT_FOLDER}
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
scripts=$(cd "$(dirname "$0")" && pwd)

[ -f "$gds" ]  || { echo "drc_die.sh: no GDS at $gds" >&2; exit 1; }
gds=$(realpath "$gds")
[ -f "$deck" ] || { echo "drc_die.sh: no deck at $deck" >&2; exit 1; }
command -v /usr/bin/time > /dev/null || { echo "drc_die.sh: GNU time is needed at /usr/bin/time" >&2; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")

# A folder whose key matches the GDS, the deck and these scripts is current
key=$(cat "$gds" "$deck" "$0" "$scripts/drc_deck.py" "$scripts/drc_collect.py" | sha256sum | cut -c1-64)
if [ -f "$out/markers.lyrdb" ] && [ "$(cat "$out/drc.sha256" 2>/dev/null)" = "$key" ]; then
  echo "drc_die.sh: $out is current ($(grep -c '<item>' "$out/markers.lyrdb") markers)"
  exit 0
fi
rm -rf "$out/markers.lyrdb" "$out/drc.sha256" "$out"/group-*

# ----------------------------------------------------------------------------
# Rule groups
# ----------------------------------------------------------------------------
# The GDS is read as the flow's drc target reads it, unchanged, and the
# rules are the deck's own, split into three processes that run side by
# side. Three rules reach far: latch-up sizes by 30 um, gate continuity
# sizes by 1 mm and the active notch check spans 1 mm. KLayout widens a
# tile's border to an operation's own range, so in tiles these rules read
# the whole die once a tile, and in deep mode the 30 um sizing takes every
# cell into the context of thousands of others. They run flat on the whole
# die, the two latch-up statements in processes of their own. The rest run
# in 10 um tiles. Their longest reach is 1 um (M8 and M9 spacing and
# width), which the 1 um least border covers. A tile's result is clipped to
# the tile, so a marker across a tile edge is reported in two parts.
wide=ACTIVE.LUP.1,GATE.AUX.2,ACTIVE.AUX.3
threads=${DRC_THREADS:-2}
"$scripts/drc_deck.py" --mode flat  --threads 1 --rules "ACTIVE.LUP.1#1,GATE.AUX.2,ACTIVE.AUX.3" "$deck" "$out/group-wide.drc"
"$scripts/drc_deck.py" --mode flat  --threads 1 --rules "ACTIVE.LUP.1#2" "$deck" "$out/group-latchup.drc"
"$scripts/drc_deck.py" --mode tiles --threads "$threads" --tile 10 --border 1 --skip "$wide" "$deck" "$out/group-rest.drc"

# A process past its address-space limit stops with an allocation failure,
# and the run then fails as unfinished. Each latch-up statement maps far
# more than it keeps: on the full-size die it died under a 12 GB limit at
# 6 GB resident, and finished under 40 GB at 10 GB resident.
memory_kb=${DRC_MEMORY_KB:-40000000}
begin=$(date +%s)
for group in wide latchup rest; do
  mkdir -p "$out/group-$group"
  mv "$out/group-$group.drc" "$out/group-$group/deck.drc"
  (
    cd "$out/group-$group"
    ulimit -v "$memory_kb"
    set +e
    /usr/bin/time -v -o time.txt klayout -b -r deck.drc \
      -rd in_gds="$(realpath "$gds")" -rd report_file="$out/group-$group/markers.lyrdb" \
      -rd marks_file="$out/group-$group/marks.tsv" > drc.log 2>&1
    echo $? > rc
  ) &
done
wait

echo "$(( $(date +%s) - begin ))" > "$out/seconds.txt"
"$scripts/drc_collect.py" "$deck" "$out" group-wide group-latchup group-rest
echo "$key" > "$out/drc.sha256"
echo "drc_die.sh: $(grep -c '<item>' "$out/markers.lyrdb") markers in $out/markers.lyrdb, $(cat "$out/seconds.txt") s"
