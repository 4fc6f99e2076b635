#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# drc_die.sh : the flow's KLayout deck on a whole die
# ----------------------------------------------------------------------------
set -euo pipefail

gds=${1:?usage: drc_die.sh GDS OUT_FOLDER}
out=${2:?usage: drc_die.sh GDS OUT_FOLDER}
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc

[ -f "$gds" ]  || { echo "drc_die.sh: no GDS at $gds" >&2; exit 1; }
[ -f "$deck" ] || { echo "drc_die.sh: no deck at $deck" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out/markers.lyrdb" "$out/drc.sha256"

# The deck runs as the flow's own drc target runs it, hierarchically on the
# whole die. A report is kept only once it has finished.
begin=$(date +%s)
klayout -zz -rd in_gds="$(realpath "$gds")" -rd report_file="$(realpath "$out")/markers.lyrdb.part" \
  -r "$deck" > "$out/drc.log" 2>&1
grep -q "<report-database>" "$out/markers.lyrdb.part" \
  || { echo "drc_die.sh: the deck wrote no report; see $out/drc.log" >&2; exit 1; }
mv "$out/markers.lyrdb.part" "$out/markers.lyrdb"
echo "$(( $(date +%s) - begin ))" > "$out/seconds.txt"
sha256sum "$gds" | cut -c1-64 > "$out/drc.sha256"
echo "drc_die.sh: $(grep -c '<item>' "$out/markers.lyrdb") markers in $out/markers.lyrdb"
