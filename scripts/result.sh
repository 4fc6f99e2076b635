#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# result.sh : final report and GDS of a reclaim result
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${1:?usage: result.sh full|ci RUN_FOLDER [FLOW_VARIANT]}
run=${2:?usage: result.sh full|ci RUN_FOLDER [FLOW_VARIANT]}
flow_variant=${3:-reclaim}
case $variant in
  full) design=imgpipe;    config=flow/imgpipe/config.mk;    cores=${NUM_CORES:-10} ;;
  ci)   design=imgpipe_ci; config=flow/imgpipe/config_ci.mk; cores=${NUM_CORES:-3} ;;
  *)    echo "result.sh: unknown variant $variant" >&2; exit 2 ;;
esac
json=${IMGPIPE_JSON:-$root/designs/$design.json}
work=${IMGPIPE_WORK:-$root/build/imgpipe/$variant}
start=$work/results/asap7/$design/base
results=$work/results/asap7/$design/$flow_variant
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

[ -f "$run/design.odb" ] || { echo "result.sh: no design.odb in $run" >&2; exit 1; }
[ -f "$start/6_final.sdc" ] || { echo "result.sh: no start in $start" >&2; exit 1; }

# The delivered database stands in for the flow's filled database, so the
# stock final report and GDS merge run on it unchanged.
rm -rf "$results"
mkdir -p "$results"
cp "$run/design.odb" "$results/6_1_fill.odb"
cp "$start/6_final.sdc" "$results/6_1_fill.sdc"

# A parallel make of the caller (make -j 2 bars-full) must not reach the
# flow's own make, or the GDS merge starts before the final DEF is written.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" --no-print-directory \
  DESIGN_CONFIG="$root/$config" WORK_HOME="$work" NUM_CORES="$cores" FLOW_VARIANT="$flow_variant" \
  IMGPIPE_JSON="$json" DONT_USE_CELLS="$dont_use" do-6_report do-gds
echo "result.sh: $variant $flow_variant in ${results#$root/}"
