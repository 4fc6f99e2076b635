#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cached_gcd.sh : routed gcd fixture of the OpenROAD tests, cached
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/ci/common.sh

inputs=()
for file in tests/fixtures/gcd/* tests/cases/tcl/gcd/* tests/cases/spec/Makefile tests/cases/spec/gcd/* \
            tests/cases/spec/sdc/* "$FLOW_HOME"/designs/src/gcd/*.v; do
  inputs+=(--file "$file")
done
ci_tool_texts
mkdir -p build/ci
key=$(ci_key build/ci/gcd.inputs "${inputs[@]}" "${tool_texts[@]}" --text "cached gcd layout 1")
dest=$ci_cache/ci-gcd/$key

build() {
  local out=$1
  echo "cached_gcd.sh: building the gcd fixture on ${CI_FLOW_CORES:-4} cores"
  make -C tests/cases/spec --no-print-directory WORK="$out" CORES="${CI_FLOW_CORES:-4}" fixture \
    > "$out/flow.log" 2>&1 || { tail -n 30 "$out/flow.log" >&2; ci_fail "the gcd flow failed"; }
  cp build/ci/gcd.inputs "$out/inputs.txt"
}

if [ -f "$dest/done" ]; then
  echo "cached_gcd.sh: fixture $key is cached"
else
  ci_cached "$dest" build
fi
ln -sfn "$dest" build/ci/gcd
echo "cached_gcd.sh: build/ci/gcd -> $dest"
