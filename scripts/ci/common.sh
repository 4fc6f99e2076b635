# ----------------------------------------------------------------------------
# common.sh : cache folder and tool versions for the CI scripts
# ----------------------------------------------------------------------------

ci_cache=${CI_CACHE:-/var/cache/alotau-pwr}

ci_fail() {
  echo "$(basename "$0"): $*" >&2
  exit 1
}

# Tool versions, as stage_hash.py arguments
ci_tool_texts() {
  local platform
  platform=$(cd "$FLOW_HOME" && find Makefile scripts util platforms/common platforms/asap7 -type f \
    -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-64)
  tool_texts=(--text "ORFS $platform" --text "$(openroad -version)" --text "$(yosys -V)"
              --text "$(klayout -v)")
}

# Content key over files and texts; the listing goes to $1
ci_key() {
  local listing=$1
  shift
  python3 scripts/stage_hash.py --stage finish "$@" > "$listing"
  tail -n1 "$listing"
}

# Runs a build under the cache lock unless $1/done exists. It builds into a
# temporary folder that is renamed at the end, so a broken build leaves no
# entry. Callers run with set -e.
ci_cached() {
  local dest=$1
  shift
  [ -f "$dest/done" ] && return 0
  mkdir -p "$(dirname "$dest")"
  exec 9>"$(dirname "$dest")/lock"
  flock 9
  if [ ! -f "$dest/done" ]; then
    local begin=$SECONDS
    ci_temporary=$dest.tmp.$$
    rm -rf "$ci_temporary"
    mkdir -p "$ci_temporary"
    trap 'rm -rf "$ci_temporary"' EXIT
    trap 'exit 143' TERM INT
    "$@" "$ci_temporary"
    date -u +%FT%TZ > "$ci_temporary/done"
    rm -rf "$dest"
    mv "$ci_temporary" "$dest"
    trap - EXIT TERM INT
    echo "$(basename "$0"): built $(basename "$dest") in $(( SECONDS - begin )) s"

    # Old entries
    local entry
    for entry in $(ls -dt "$(dirname "$dest")"/*/done | tail -n +5); do
      rm -rf "$(dirname "$entry")"
    done
  fi
  flock -u 9
}
