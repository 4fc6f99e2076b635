#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# start.sh : stock flow to 6_final, rerunning stale stages only
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${1:?usage: start.sh full|ci [LAST_STAGE]}
last=${2:-finish}
case $variant in
  full) design=imgpipe;    config=flow/imgpipe/config.mk;    cores=${NUM_CORES:-10} ;;
  ci)   design=imgpipe_ci; config=flow/imgpipe/config_ci.mk; cores=${NUM_CORES:-3} ;;
  *)    echo "start.sh: unknown variant $variant" >&2; exit 2 ;;
esac
json=${IMGPIPE_JSON:-$root/designs/$design.json}

work=${IMGPIPE_WORK:-$root/build/imgpipe/$variant}
results=$work/results/asap7/$design/base
mkdir -p "$results"

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin and is the flop that Yosys picks by default.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

orfs() {
  make -C "$FLOW_HOME" --no-print-directory \
    DESIGN_CONFIG="$root/$config" WORK_HOME="$work" NUM_CORES="$cores" \
    IMGPIPE_JSON="$json" DONT_USE_CELLS="$dont_use" "$@"
}

# Tool versions
platform=$(cd "$FLOW_HOME" && find Makefile scripts util platforms/common platforms/asap7 -type f \
  -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-64)
tools=(--text "ORFS $platform" --text "$(openroad -version)" --text "$(yosys -V)"
       --text "$(klayout -v)" --text "DONT_USE_CELLS=$dont_use")
configs=(--config "$config")
[ "$config" = flow/imgpipe/config.mk ] || configs+=(--config flow/imgpipe/config.mk)

# Stage inputs
rtl=()
for file in $(jq -r '.files[]' "$json"); do rtl+=(--file "$file"); done
declare -A inputs targets outputs
inputs[synth]="${rtl[*]} --file ${json#$root/} --file flow/imgpipe/flow.sdc --file flow/imgpipe/synth.tcl"
inputs[floorplan]="--file flow/imgpipe/floorplan.tcl --file flow/imgpipe/macros.tcl --file flow/imgpipe/parasitics.tcl"
inputs[place]=""
inputs[cts]="--file flow/imgpipe/cts_pre.tcl --file flow/imgpipe/cts_post.tcl --file flow/imgpipe/flow.sdc"
inputs[grt]="--file flow/imgpipe/grt_pre.tcl --file flow/imgpipe/grt_post.tcl"
inputs[route]=""
inputs[finish]=""
targets[synth]="do-yosys-canonicalize do-yosys do-1_synth"
targets[floorplan]="do-floorplan"
targets[place]="do-place"
targets[cts]="do-cts"
targets[grt]="do-5_1_grt"
targets[route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
targets[finish]="do-finish do-gds"
outputs[synth]="1_2_yosys.v 1_synth.odb"
outputs[floorplan]="2_floorplan.odb"
outputs[place]="3_place.odb"
outputs[cts]="4_cts.odb"
outputs[grt]="5_1_grt.odb"
outputs[route]="5_route.odb"
outputs[finish]="6_final.odb 6_final.gds 6_final.v"

# Stages
previous=""
for stage in synth floorplan place cts grt route finish; do
  # shellcheck disable=SC2086
  python3 scripts/stage_hash.py --stage "$stage" --previous "$previous" \
    "${configs[@]}" "${tools[@]}" ${inputs[$stage]} > "$results/$stage.inputs.new"
  hash=$(tail -n1 "$results/$stage.inputs.new")

  current=1
  [ -f "$results/$stage.sha256" ] && [ "$(cat "$results/$stage.sha256")" = "$hash" ] || current=0
  for output in ${outputs[$stage]}; do
    [ -f "$results/$output" ] || current=0
  done

  if [ $current = 1 ]; then
    echo "start.sh: $variant $stage is current"
    rm "$results/$stage.inputs.new"
  else
    echo "start.sh: $variant $stage runs on $cores cores"
    rm -f "$results/$stage.sha256"
    [ "$stage" = synth ] && rm -f "$results/clock_period.txt"
    begin=$(date +%s)
    # shellcheck disable=SC2086
    orfs ${targets[$stage]}
    printf '%s\t%s\t%s\n' "$stage" "$(( $(date +%s) - begin ))" "$(date -u +%FT%TZ)" >> "$work/stage_times.tsv"
    mv "$results/$stage.inputs.new" "$results/$stage.inputs"
    echo "$hash" > "$results/$stage.sha256"
  fi

  previous=$hash
  [ "$stage" = "$last" ] && break
done
echo "start.sh: $variant results in ${results#$root/}"
