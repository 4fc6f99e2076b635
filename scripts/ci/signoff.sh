#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : sign-off of the reduced start or the result
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/ci/common.sh

which=${1:?usage: signoff.sh start|result}
checks=${CI_SIGNOFF:-timing,placement,routing,equiv,frozen}
config=signoff/imgpipe_ci.toml
start=build/ci/start
[ -f "$start/6_final.odb" ] || ci_fail "no cached start in $start (make ci-start)"

signoff_on() {
  local run=$1 out=$2 only=${3:-$checks} stage=${4:-start}
  signoff run "$config" --only "$only" -j "${CI_CORES:-3}" -D start="$start" -D run="$run" \
    -D stage="$stage" --out "$out"
}

if [ "$which" = start ]; then
  signoff_on "$start" build/signoff/imgpipe_ci-cistart
  exit
fi
[ "$which" = result ] || ci_fail "usage: signoff.sh start|result"

# The run's database under the name that the configuration reads. Parasitics
# and the netlist are made by signoff itself.
[ -f build/ci/run/design.odb ] || ci_fail "the run left no build/ci/run/design.odb"
result=build/ci/result
rm -rf "$result"
mkdir -p "$result"
ln -s ../run/design.odb "$result/6_final.odb"
status=0
signoff_on "$result" build/signoff/imgpipe_ci-reclaim "$checks" reclaim || status=$?

# A named check that had nothing to judge did not run, and fails here
report=build/signoff/imgpipe_ci-reclaim/report.json
[ -f "$report" ] || ci_fail "signoff wrote no $report"
for check in $(tr ',' ' ' <<< "$checks" | sed 's/\btiming\b/slack electrical/'); do
  verdict=$(jq -r --arg check "$check" '.checks[$check].status // "missing"' "$report")
  if [ "$verdict" = n/a ] || [ "$verdict" = missing ]; then
    echo "signoff.sh: $check is $verdict: $(jq -r --arg check "$check" \
      '.checks[$check].notes // [] | join("; ")' "$report")"
    status=1
  fi
done

# The start's verdicts on the same checks, cached with the start. frozen
# compares the start with itself, which signoff refuses.
start_checks=$(tr ',' '\n' <<< "$checks" | grep -vx frozen | paste -sd, -)
inputs=()
for file in signoff/imgpipe_ci.toml signoff/imgpipe_ci.limits.toml designs/imgpipe_ci.json \
            flow/imgpipe/func.sdc flow/imgpipe/test.sdc signoff/pending; do
  [ -f "$file" ] && inputs+=(--file "$file")
done
key=$(ci_key build/ci/signoff.inputs "${inputs[@]}" --text "$(signoff --version)" --text "$start_checks")
cached=$(readlink -f "$start")/signoff-$key
if [ ! -f "$cached/report.json" ]; then
  temporary=build/ci/signoff-start
  signoff_on "$start" "$temporary" "$start_checks" || true
  if [ -f "$temporary/report.json" ]; then
    mkdir -p "$cached.tmp.$$"
    cp "$temporary/report.json" "$cached.tmp.$$/"
    mv -T "$cached.tmp.$$" "$cached" 2> /dev/null || rm -rf "$cached.tmp.$$"
  fi
fi

# Start against result
if [ -f "$cached/report.json" ] && [ -f build/signoff/imgpipe_ci-reclaim/report.json ]; then
  echo
  printf '%-14s %-8s %-8s\n' check start result
  jq -r --slurpfile start "$cached/report.json" '
    .checks | to_entries[] |
    [.key, ($start[0].checks[.key].status // "-"), .value.status] | @tsv' \
    build/signoff/imgpipe_ci-reclaim/report.json | awk -F '\t' '{ printf "%-14s %-8s %-8s\n", $1, $2, $3 }'
  echo
  echo "Failed items of the result, and their state at the start:"
  jq -r --slurpfile start "$cached/report.json" '
    .checks | to_entries[] | .key as $check | .value.items[]? | select(.status == "fail") | .name as $item |
    [$check, $item,
     ([$start[0].checks[$check].items[]? | select(.name == $item) | .status][0] // "-"),
     .text] | @tsv' \
    build/signoff/imgpipe_ci-reclaim/report.json | awk -F '\t' '{ printf "  %s:%s (start %s) %s\n", $1, $2, $3, $4 }'
else
  echo "signoff.sh: no start report to compare with"
fi
exit $status
