#!/usr/bin/env bash
# =============================================================================
# run_models.sh : check the reference model and the Murphi models
# =============================================================================
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$repository/build/model}
time_limit=300
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Tools
for tool in rumur cc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the apt package rumur)" >&2
    exit 1
  fi
done

# Reference model
python3 "$repository/model/test_agg_model.py"

# Murphi models
status=0
for name in agg_messages agg_pipeline; do
  rumur --deadlock-detection stuck --output "$work/$name.c" "$repository/model/$name.m"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  start=$SECONDS
  if timeout "$time_limit" "$work/$name" > "$work/$name.log" 2>&1 && grep -q "No error found" "$work/$name.log"; then
    explored=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    echo "model: $name passed in $((SECONDS - start)) s, $explored"
  else
    echo "model: $name FAILED after $((SECONDS - start)) s, see $work/$name.log" >&2
    status=1
  fi
done
exit $status
