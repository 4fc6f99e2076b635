#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# frozen.sh : writes or checks the image pipeline's frozen manifest
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
manifest=${IMGPIPE_MANIFEST:-flow/imgpipe/frozen.sha256}

listing() {
  local files
  files=$( { jq -r '.files[]' designs/imgpipe.json designs/imgpipe_ci.json
             echo designs/imgpipe.json designs/imgpipe_ci.json
             ls flow/imgpipe/*.sdc flow/imgpipe/*.mk flow/imgpipe/*.tcl
             echo scripts/start.sh scripts/stage_hash.py; } | tr ' ' '\n' | sort -u)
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

case ${1:-check} in
  write)
    { echo "# Written by scripts/frozen.sh write; the start was built from these inputs."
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
    echo "usage: frozen.sh write|check" >&2
    exit 2
    ;;
esac
