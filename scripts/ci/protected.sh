#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# protected.sh : protected wires of the result equal the start's
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/ci/common.sh

run=${PROTECTED_RUN:-build/ci/run}
start=${PROTECTED_START:-build/ci/start/6_final.odb}
replay=${PROTECTED_REPLAY:-build/ci/replay}
dumps=${PROTECTED_OUT:-build/ci}
for file in "$run/design.odb" "$run/protected_nets.txt" "$start"; do
  [ -f "$file" ] || ci_fail "no $file"
done

# The ECO report of the delivered database, which run copied from one of
# its ECO folders, and the report of the replay
reports=()
for report in $(find "$run" -name eco.tsv | sort); do
  if cmp -s "$(dirname "$report")/design.odb" "$run/design.odb"; then
    reports+=("$report")
    break
  fi
done
[ ${#reports[@]} = 1 ] || ci_fail "no ECO folder under $run holds the delivered database"
[ -f "$replay/eco.tsv" ] && reports+=("$replay/eco.tsv")
for report in "${reports[@]}"; do
  changed=$(awk -F '\t' '$1 == "protected_changed" { print $2 }' "$report")
  protected=$(awk -F '\t' '$1 == "protected_nets" { print $2 }' "$report")
  [ -n "$changed" ] || ci_fail "$report has no protected_changed"
  echo "protected.sh: $report: $changed of ${protected:-?} protected nets changed"
  [ "$changed" = 0 ] || ci_fail "$report: protected nets changed: \
$(awk -F '\t' '$1 == "protected_changed_nets" { print $2 }' "$report" | cut -c1-300)"
done

# Our own comparison, apart from the ECO session's
dump() {
  RECLAIM_SCRIPTS=tcl RECLAIM_ODB=$1 RECLAIM_NETS=$run/protected_nets.txt RECLAIM_OUT=$2 \
    openroad -no_splash -exit scripts/ci/protected.tcl > "$2.log" 2>&1 \
    || ci_fail "protected dump of $1 failed, see $2.log"
}
dump "$start" "$dumps/protected.start"
dump "$run/design.odb" "$dumps/protected.run"
if ! cmp -s "$dumps/protected.start" "$dumps/protected.run"; then
  diff "$dumps/protected.start" "$dumps/protected.run" | grep '^[<>]' | cut -f1-2 | sort -u | head -n 20 >&2
  ci_fail "protected wires differ between the start and the result"
fi
echo "protected.sh: $(wc -l < "$run/protected_nets.txt") protected nets keep their wires"
