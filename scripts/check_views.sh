#!/usr/bin/env bash
# ============================================================================
# check_views.sh : hand-off views timed outside the project
# ============================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: check_views.sh DESIGN VIEWS_DIR [BLOCK=BLOCK_VIEWS_DIR ...]" >&2
  exit 2
fi
design=$1
views=$2
shift 2

openroad=${OPENROAD:-openroad}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
repository=$(cd "$(dirname "$0")/.." && pwd)
command -v "$openroad" > /dev/null || { echo "views: $design FAIL $openroad not found"; exit 1; }

# Fresh folder outside the checkout, removed on exit
work=$(mktemp -d "${TMPDIR:-/tmp}/views_check.XXXXXX")
trap 'rm -rf "$work"' EXIT
case "$work/" in
  "$repository"/*) echo "views: $design FAIL $work lies inside $repository"; exit 1 ;;
esac

# Level's views, then each block's LEF and Liberty
copy() {
  cp "$1" "$work/" 2> /dev/null || { echo "views: $design FAIL $1 is missing"; exit 1; }
}
for view in "$design.lef" "$design.v" "${design}_func.sdc" "${design}_shift.sdc"; do
  copy "$views/$view"
done
for corner in ss tt ff; do
  copy "$views/${design}_$corner.lib"
  copy "$views/${design}_$corner.spef"
done

blocks=""
for block_views in "$@"; do
  block=${block_views%%=*}
  for view in "$block.lef" "${block}_ss.lib" "${block}_tt.lib" "${block}_ff.lib"; do
    copy "${block_views#*=}/$view"
  done
  blocks="$blocks $block"
done
cp "$repository/scripts/check_views.tcl" "$repository/scripts/clock_gate_liberty.tcl" "$work/"

# One session per mode, with nothing of the project in its environment. A
# session passes only when it exits cleanly and says so.
status=0
for mode in func shift; do
  log="$work/$mode.log"
  (cd "$work" && env -i PATH="$PATH" HOME="$HOME" PLATFORM_DIR="$platform" CHECK_DESIGN="$design" \
     CHECK_MODE="$mode" CHECK_BLOCKS="${blocks# }" "$openroad" -no_init -no_splash -threads 4 -exit check_views.tcl) \
    > "$log" 2>&1 && code=0 || code=$?
  cat "$log"
  if [ $code -ne 0 ] || ! grep -Eq "^views: $design +$mode +result +PASS$" "$log"; then
    echo "views: $design $mode FAIL session ended with status $code"
    status=1
  fi
done
exit $status
