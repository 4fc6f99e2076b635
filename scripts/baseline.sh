#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# baseline.sh : stock post-route recovery on the routed start
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${1:?usage: baseline.sh full|ci|entropy}
case $variant in
  full)    design=imgpipe;    config=flow/imgpipe/config.mk;    cores=${NUM_CORES:-10} ;;
  ci)      design=imgpipe_ci; config=flow/imgpipe/config_ci.mk; cores=${NUM_CORES:-3} ;;
  entropy) design=entropy;    config=flow/entropy/config.mk;    cores=${NUM_CORES:-3} ;;
  *)       echo "baseline.sh: unknown variant $variant" >&2; exit 2 ;;
esac

# Block files
# The image pipeline's variants keep their own variable names, which its
# config and start.sh read. The entropy coder takes block_start.sh's.
if [ "$variant" = entropy ]; then
  json=${BLOCK_JSON:-$root/designs/$design.json}
  work=${BLOCK_WORK:-$root/build/entropy/full}
  json_setting=BLOCK_JSON
else
  json=${IMGPIPE_JSON:-$root/designs/$design.json}
  work=${IMGPIPE_WORK:-$root/build/imgpipe/$variant}
  json_setting=IMGPIPE_JSON
fi
sdc=$root/$(dirname "$config")/flow.sdc
start=${BASELINE_FROM:-$work/results/asap7/$design/base}
results=$work/results/asap7/$design/baseline
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

[ -f "$start/finish.sha256" ] || { echo "baseline.sh: no current start in $start" >&2; exit 1; }
mkdir -p "$results"

orfs() {
  make -C "$FLOW_HOME" --no-print-directory \
    DESIGN_CONFIG="$root/$config" WORK_HOME="$work" NUM_CORES="$cores" FLOW_VARIANT=baseline \
    "$json_setting=$json" BASELINE_SDC="$sdc" DONT_USE_CELLS="$dont_use" "$@"
}

# Inputs
hash=$( { cat "$start/finish.sha256"; sha256sum scripts/baseline.sh scripts/baseline.tcl; } | sha256sum | cut -c1-64)
if [ -f "$results/baseline.sha256" ] && [ "$(cat "$results/baseline.sha256")" = "$hash" ] \
   && [ -f "$results/6_final.odb" ] && [ -f "$results/6_final.gds" ]; then
  echo "baseline.sh: $variant baseline is current"
  exit 0
fi
rm -f "$results/baseline.sha256"

# Recovery, reroute, final report and GDS
begin=$(date +%s)
orfs BASELINE_START="$start" RUN_SCRIPT="$root/scripts/baseline.tcl" RUN_LOG_NAME_STEM=6_0_baseline run
orfs do-6_report do-gds
printf '%s\t%s\t%s\n' baseline "$(( $(date +%s) - begin ))" "$(date -u +%FT%TZ)" >> "$work/stage_times.tsv"
echo "$hash" > "$results/baseline.sha256"
echo "baseline.sh: $variant baseline in ${results#$root/}"
