#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# parts.sh : run the CI parts in order and time each
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
logs=build/ci/logs
mkdir -p "$logs"
times=build/ci/times.tsv
printf 'part\tseconds\tresult\n' > "$times"

# A part that needs a failed one is not run, and counts as failed
declare -A needs=([e2e]=start [check]=start [replay]=e2e [protected]=e2e [signoff]=e2e)

# Fault checks that a passed part has run on this tree: reclaim run checks
# its inputs as reclaim check does, and the result's sign-off holds sdc.
declare -A proves=([unit]=unit [tcl]=tcl [check]=check [e2e]=check [signoff]=signoff-sdc)
declare -A result
passed=""
failed=0
for part in "$@"; do
  need=${needs[$part]:-}
  if [ -n "$need" ] && [ "${result[$need]:-passed}" = "not run" ]; then
    result[$part]="not run"
  elif [ -n "$need" ] && [ "$need" != e2e ] && [ "${result[$need]:-passed}" != passed ]; then
    result[$part]="not run"
  fi
  if [ "${result[$part]:-}" = "not run" ]; then
    echo "parts.sh: $part is not run, because $need failed"
    printf '%s\t0\tnot run\n' "$part" >> "$times"
    failed=1
    continue
  fi

  echo "parts.sh: $part"
  begin=$(date +%s)
  FAULTS_CLEAN=$passed make --no-print-directory "ci-$part" < /dev/null > "$logs/$part.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
  if [ $status = 0 ]; then
    result[$part]=passed
    proved=${proves[$part]:-}
    if [ "$part" = signoff ] && [ "$(jq -r '.checks.sdc.status' build/signoff/imgpipe_ci-reclaim/report.json \
         2> /dev/null)" != pass ]; then
      proved=""
    fi
    [ -n "$proved" ] && passed=$passed${passed:+,}$proved
  else
    result[$part]=failed
    failed=1
    echo "parts.sh: $part failed after $seconds s; the end of $logs/$part.log:"
    tail -n 40 "$logs/$part.log" | sed 's/^/  | /'
  fi
  printf '%s\t%s\t%s\n' "$part" "$seconds" "${result[$part]}" >> "$times"
done

echo
column -t -s $'\t' "$times"
exit $failed
