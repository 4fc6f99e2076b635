#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# frozen.sh : writes or checks a test block's frozen manifest
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: frozen.sh write|check [imgpipe|imgpipe4|entropy]"
action=${1:-check}
block=${2:-imgpipe}
case $block in
  imgpipe)
    manifest=${IMGPIPE_MANIFEST:-flow/imgpipe/frozen.sha256}
    designs="designs/imgpipe.json designs/imgpipe_ci.json"
    builders="scripts/start.sh scripts/stage_hash.py"
    ;;
  imgpipe4)
    manifest=${IMGPIPE4_MANIFEST:-flow/imgpipe4/frozen.sha256}
    designs="designs/imgpipe4.json"
    builders="scripts/block_start.sh scripts/stage_hash.py"
    folders="flow/imgpipe4 flow/imgpipe"
    ;;
  entropy)
    manifest=${ENTROPY_MANIFEST:-flow/entropy/frozen.sha256}
    designs="designs/entropy.json"
    builders="scripts/block_start.sh scripts/stage_hash.py"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

# The four-stage block's config includes the image pipeline's, whose hooks
# and SDC it uses.
folders=${folders:-flow/$block}

listing() {
  local files folder
  # shellcheck disable=SC2086
  files=$( { jq -r '.files[]' $designs
             echo $designs
             for folder in $folders; do
               find "$folder" -maxdepth 1 \( -name '*.sdc' -o -name '*.mk' -o -name '*.tcl' \)
             done
             echo $builders; } | tr ' ' '\n' | sort -u)
  # shellcheck disable=SC2086
  sha256sum $files
  local platform
  platform=$(cd "$FLOW_HOME" && find Makefile scripts util platforms/common platforms/asap7 -type f \
    -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-64)
  echo "$platform  tool ORFS at $FLOW_HOME"
  for version in "$(openroad -version)" "$(yosys -V)" "$(klayout -v)"; do
    echo "$(printf '%s' "$version" | sha256sum | cut -c1-64)  tool $version"
  done
}

case $action in
  write)
    command="scripts/frozen.sh write"
    [ "$block" = imgpipe ] || command="$command $block"
    { echo "# Written by $command; the start was built from these inputs."
      listing; } > "$manifest"
    echo "frozen.sh: wrote $manifest ($(wc -l < "$manifest") entries)"
    ;;
  check)
    [ -f "$manifest" ] || { echo "frozen.sh: $manifest is missing" >&2; exit 1; }
    if ! diff <(grep -v '^#' "$manifest") <(listing) > /tmp/frozen.$$.diff; then
      echo "frozen.sh: the start's inputs differ from $manifest:" >&2
      sed -n 's/^< /  frozen:  /p; s/^> /  now:     /p' /tmp/frozen.$$.diff >&2
      rm -f /tmp/frozen.$$.diff
      exit 1
    fi
    rm -f /tmp/frozen.$$.diff
    echo "frozen.sh: every input matches $manifest"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
