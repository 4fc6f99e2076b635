#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# vt_order.sh : start with a given Vt order
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

order=${1:?usage: vt_order.sh \"LVT RVT SLVT\" [ci|full]}
variant=${2:-ci}
case $variant in
  ci)   suffix="";      cores=${NUM_CORES:-2} ;;
  full) suffix="-full"; cores=${NUM_CORES:-6} ;;
  *)    echo "vt_order.sh: unknown variant $variant" >&2; exit 2 ;;
esac
read -r -a flavors <<< "$order"
for flavor in "${flavors[@]}"; do
  case $flavor in
    RVT|LVT|SLVT) ;;
    *) echo "vt_order.sh: unknown flavor $flavor" >&2; exit 2 ;;
  esac
done
order="${flavors[*]}"

# Work folder
work=$root/build/imgpipe/vt-${flavors[0]}$suffix
mkdir -p "$work"

# start.sh hashes no Vt order, so a folder built with another order would
# pass as current. Refuse it rather than mix two orders in one folder.
if [ -f "$work/vt_order.txt" ] && [ "$(cat "$work/vt_order.txt")" != "$order" ]; then
  echo "vt_order.sh: ${work#$root/} was built with $(cat "$work/vt_order.txt")" >&2
  exit 1
fi
echo "$order" > "$work/vt_order.txt"

# config.mk sets ASAP7_USE_VT with a plain assignment, which only a make
# command-line variable overrides. MAKEFLAGS carries one through start.sh,
# and ORFS hands it on to its own sub-makes.
MAKEFLAGS="ASAP7_USE_VT=${order// /\\ }" IMGPIPE_WORK=$work NUM_CORES=$cores scripts/start.sh "$variant"
