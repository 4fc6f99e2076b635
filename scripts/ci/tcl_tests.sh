#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# tcl_tests.sh : the Tcl tests on the routed gcd fixture, side by side
# ----------------------------------------------------------------------------
# Each test writes its own folder and log and reads the fixture only, and
# its OpenROAD sessions run on one thread, so the four run at once. A test
# that fails or does not end with its own "all checks passed" line fails
# the part.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export RECLAIM_FIXTURE=$root/build/ci/gcd
[ -d "$RECLAIM_FIXTURE" ] || { echo "tcl_tests.sh: no gcd fixture in build/ci/gcd" >&2; exit 1; }

tests=(eco:eco_gcd worker:worker_gcd keepout:keepout_gcd repair:repair_passes_gcd)
mkdir -p build/ci/tcl
declare -A pids
for entry in "${tests[@]}"; do
  out=${entry%%:*} name=${entry#*:}
  rm -rf "build/ci/tcl/$out"
  RECLAIM_TEST_OUT=$root/build/ci/tcl/$out tclsh "tests/cases/tcl/$name.tcl" \
    > "build/ci/tcl/$name.log" 2>&1 &
  pids[$name]=$!
done

status=0
for entry in "${tests[@]}"; do
  name=${entry#*:}
  wait "${pids[$name]}"
  code=$?
  cat "build/ci/tcl/$name.log"
  if [ $code -ne 0 ]; then
    echo "tcl_tests.sh: $name exited $code"
    status=1
  elif ! grep -q "^$name: all checks passed" "build/ci/tcl/$name.log"; then
    echo "tcl_tests.sh: $name ended without its \"all checks passed\" line"
    status=1
  fi
done
exit $status
