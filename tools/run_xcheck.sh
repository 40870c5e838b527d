#!/usr/bin/env bash
# Four-state X check in Poppy: no control output unknown after both resets.
set -euo pipefail
cd "$(dirname "$0")/.."

period=${1:-0.6896}
build=build/xcheck
mkdir -p "$build"
grep -E '^(rtl|models)/' tb/files.f > "$build/files.f"
echo tests/xcheck/vieques_iommu_xcheck_tb.sv >> "$build/files.f"

status=0
poppy sim -f "$build/files.f" --top vieques_iommu_xcheck_tb +period_ns="$period" > "$build/run.log" 2>&1 || status=$?
grep -e '^ERROR' -e 'BENCH' -e '^core edges' "$build/run.log" | head -20 || true
last=$(grep -v -e ': warning: ' -e '^poppy: warning' -e '^[[:space:]]*$' "$build/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL: X check, see $build/run.log"
  exit 1
fi
echo "X check passed"
