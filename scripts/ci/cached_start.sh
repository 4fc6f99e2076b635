#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cached_start.sh : reduced image pipeline start, cached by input hash
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/ci/common.sh

# Stock-flow inputs. func.sdc and test.sdc are read by reclaim and signoff,
# never by the flow, so a fault planted in them reuses the cached start.
json=designs/imgpipe_ci.json
inputs=()
for file in $(jq -r '.files[]' "$json") "$json" flow/imgpipe/*.mk flow/imgpipe/*.tcl \
            flow/imgpipe/flow.sdc /opt/signoff/sdc.tcl scripts/start.sh scripts/stage_hash.py \
            scripts/ci/extract.tcl; do
  inputs+=(--file "$file")
done
ci_tool_texts
mkdir -p build/ci
key=$(ci_key build/ci/start.inputs "${inputs[@]}" "${tool_texts[@]}" --text "cached start layout 1")
dest=$ci_cache/ci-start/$key

build() {
  local out=$1

  # The flow's own work folder stays in the cache, so start.sh reruns only
  # the stages whose inputs changed.
  local work=$ci_cache/ci-start/flow
  local results=$work/results/asap7/imgpipe_ci/base
  echo "cached_start.sh: building the reduced start on ${CI_FLOW_CORES:-4} cores"
  IMGPIPE_WORK=$work NUM_CORES=${CI_FLOW_CORES:-4} make --no-print-directory start-ci
  for file in 1_2_yosys.v 6_final.odb 6_final.v 6_final.gds; do
    [ -s "$results/$file" ] || ci_fail "the flow left no $file in $results"
    cp "$results/$file" "$out/"
  done
  cp "$work/stage_times.tsv" "$out/" 2>/dev/null || true

  # Parasitics
  RECLAIM_ODB=$out/6_final.odb RECLAIM_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    RECLAIM_OUT=$out openroad -no_splash -exit scripts/ci/extract.tcl > "$out/extract.log" 2>&1 \
    || ci_fail "extraction failed, see $out/extract.log"
  cp build/ci/start.inputs "$out/inputs.txt"
}

if [ -f "$dest/done" ]; then
  echo "cached_start.sh: start $key is cached"
else
  ci_cached "$dest" build
fi
ln -sfn "$dest" build/ci/start
echo "cached_start.sh: build/ci/start -> $dest"
