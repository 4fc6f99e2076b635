#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : plant each fault in a copy and run its checks
# ----------------------------------------------------------------------------
#
# Usage: tests/faults/run.sh ?ID ...?
# FAULTS_CLEAN names checks that already passed on this tree (unit,tcl).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
table=tests/faults/faults.tsv
work=$root/build/ci/faults
rm -rf "$work"
mkdir -p "$work"

# Every copy sits at the same path and shares one incremental target, so a
# faulted crate recompiles in seconds. The copy has its own build folder.
tree=$work/tree
export CI_TARGET=$root/build/ci/faults-target
export CARGO_INCREMENTAL=1
export CI_FAIL_FAST=1

# id, checks and note of each row, or of the rows named
rows() {
  awk -F '\t' -v wanted=" $* " '!/^#/ && NF && $1 != "id" && (wanted == "  " || index(wanted, " " $1 " ")) {
    print $1 "\t" $6 "\t" $7 }' "$table"
}

# Files are written afresh with the current time, so cargo never takes a
# restored file for one it has built.
fresh_copy() {
  rm -rf "$tree"
  mkdir -p "$tree/build/ci"
  git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xmf - -C "$tree"
}

# Runs one check in the copy and prints caught, passed, or why the check
# could not judge, which is never a catch
judge() {
  local check=$1 log=$2
  timeout 30m make -C "$tree" --no-print-directory "ci-$check" < /dev/null > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo passed
    return
  elif [ $status -eq 124 ]; then
    echo "timed out"
    return
  fi
  case $check in
    unit)
      if grep -q 'could not compile' "$log"; then echo "no build"
      elif grep -q '^unit.sh: FAILED: ' "$log"; then echo caught
      else echo "crashed"; fi ;;
    tcl)
      if grep -q 'check(s) failed' "$log"; then echo caught; else echo "crashed"; fi ;;
    check)
      local code
      code=$(sed -En 's/^make(\[[0-9]+\])?: \*\*\* \[.*ci-check\] Error ([0-9]+)$/\2/p' "$log" | tail -n1)
      if grep -q 'could not compile' "$log"; then echo "no build"
      elif [ "$code" = 2 ] || [ "$code" = 3 ]; then echo caught
      else echo "crashed (exit ${code:-?})"; fi ;;
    signoff-sdc)
      local report=$tree/build/signoff/imgpipe_ci-cistart/report.json
      if [ "$(jq -r '.checks.sdc.status // "-"' "$report" 2> /dev/null)" = fail ]; then echo caught
      else echo "crashed"; fi ;;
    *)
      echo "unknown check" ;;
  esac
}

summary=$work/summary.tsv
printf 'id\tcheck\tresult\tseconds\n' > "$summary"
failed=0
note() {
  printf '%s\t%s\t%s\t%s\n' "$@" >> "$summary"
  echo "run.sh: $1 $2 $3${4:+ in $4 s}"
}

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

# A check must pass on a clean copy, or its failure on a faulted one proves
# nothing.
declare -A clean
fresh_copy
for check in $(rows "$@" | cut -f2 | tr ',' '\n' | sort -u); do
  if [[ ",${FAULTS_CLEAN:-}," == *",$check,"* ]]; then
    clean[$check]=passed
    note clean "$check" "passed in this CI run" ""
    continue
  fi
  begin=$(date +%s)
  clean[$check]=$(judge "$check" "$work/clean-$check.log")
  if [ "${clean[$check]}" = passed ]; then
    note clean "$check" passed $(( $(date +%s) - begin ))
  else
    note clean "$check" "fails on a clean copy" $(( $(date +%s) - begin ))
    failed=1
  fi
done

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

while IFS=$'\t' read -r id checks fault_note; do
  if [[ $fault_note == equivalent* ]]; then
    note "$id" - "equivalent, not run" ""
    continue
  fi
  fresh_copy
  if ! tclsh tests/faults/plant.tcl "$id" "$tree" < /dev/null > "$work/$id.plant" 2>&1; then
    sed 's/^/  /' "$work/$id.plant"
    note "$id" - "not planted" ""
    failed=1
    continue
  fi
  sed 's/^/  /' "$work/$id.plant"
  for check in ${checks//,/ }; do
    if [ "${clean[$check]}" != passed ]; then
      note "$id" "$check" "not judged, the check fails on a clean copy" ""
      failed=1
      continue
    fi
    begin=$(date +%s)
    result=$(judge "$check" "$work/$id-$check.log")
    note "$id" "$check" "$result" $(( $(date +%s) - begin ))
    [ "$result" = caught ] || failed=1
  done
done < <(rows "$@")

echo
column -t -s $'\t' "$summary"
if [ $failed != 0 ]; then
  echo "run.sh: not every fault was caught, see $work" >&2
  exit 1
fi
echo "run.sh: every fault was caught"
