#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# replay.sh : replay the run's list on a fresh start, compare
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/ci/common.sh

settings=${CI_SETTINGS:-tests/cases/imgpipe_ci.toml}
run=${REPLAY_RUN:-build/ci/run}
out=${REPLAY_OUT:-build/ci/replay}
reclaim=${RECLAIM:?RECLAIM names the reclaim binary}
for file in "$run/changes.tsv" "$run/design.odb"; do
  [ -f "$file" ] || ci_fail "the run left no $file"
done

# Edits by kind
edits=$(awk -F '\t' '!/^#/ && NF > 2 { print $1 }' "$run/changes.tsv" | sort | uniq -c \
  | awk '{ print $2 " " $1 }')
echo "replay.sh: the delivered list holds ${edits:-no edit}" | tr '\n' ' '
echo
[ -n "$edits" ] || ci_fail "the delivered list is empty, so its replay proves nothing"
grep -q '^insert_buffer' <<< "$edits" \
  || echo "replay.sh: note: no insert_buffer line, so the names of new objects went unchecked"

# Replay on a fresh copy of the start
rm -rf "$out"
"$reclaim" replay "$settings" "$run/changes.tsv" "$out"

# Canonical dumps
dump() {
  RECLAIM_ODB=$1 RECLAIM_OUT=$2 openroad -no_splash -exit tcl/canonical.tcl > "$2.log" 2>&1 \
    || ci_fail "canonical dump of $1 failed, see $2.log"
}
dump "$run/design.odb" "$out.run.canonical"
dump "$out/design.odb" "$out.canonical"
if ! cmp -s "$out.run.canonical" "$out.canonical"; then
  diff "$out.run.canonical" "$out.canonical" | head -n 20 | cut -c1-200 >&2
  ci_fail "the replayed database differs from the run's own"
fi
echo "replay.sh: replay equals the run's database ($(wc -l < "$out.canonical") canonical lines," \
  "$(sha256sum "$out.canonical" | cut -c1-16))"
