#!/usr/bin/env bash
# Run the fault router testbench in Poppy, one run a line of tests/cases/router.txt
#   tools/run_router_bench.sh [-j JOBS] [--timeout SECONDS] [--cases FILE] [--sources DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=4
timeout_seconds=120
cases=tests/cases/router.txt
sources=.
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ && "$timeout_seconds" =~ ^[1-9][0-9]*$ ]]; then
  echo "FAIL: -j and --timeout take a positive number" >&2
  exit 2
fi

if ! command -v poppy > /dev/null; then
  echo "FAIL: poppy is not on PATH" >&2
  exit 1
fi
if [ ! -f "$cases" ]; then
  echo "FAIL: $cases not found" >&2
  exit 1
fi
runs=$(sed -e 's/#.*//' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' "$cases" | grep -v '^$' || true)
if [ -z "$runs" ]; then
  echo "FAIL: no runs in $cases" >&2
  exit 1
fi

build=build/tests/router
rm -rf "$build"
mkdir -p "$build/logs"
# The router and its models come from SOURCES, a patched copy of rtl and models.
files=("$sources"/rtl/{vq_pkg,vq_fault_router,vq_clock_gate,vq_sync,vq_sram_128x64}.sv
  "$sources"/models/{ICGx1_ASAP7_75t_R,fakeram7_128x64}.sv tests/router/vq_fault_router_tb.sv)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found" >&2
    exit 1
  fi
done
printf '%s\n' "${files[@]}" > "$build/files.f"

# poppy sim compiles and runs at once, and exits 1 on $error
run_one() {
  local plusargs=$1
  local name log seed begin seconds status verdict last
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
  log=$build/logs/$name.log
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9][0-9]*\).*/\1/p')
  begin=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout --kill-after=10 "$timeout_seconds" poppy sim -f "$build/files.f" --top vq_fault_router_tb \
    --seed "${seed:-1}" --threads 1 --build-threads 1 $plusargs > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v -e ': warning: ' -e '^poppy: warning' -e '^[[:space:]]*$' "$log" | tail -1 || true)
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict="FAIL (timeout after $timeout_seconds s)"
  elif grep -q 'BENCH FAIL' "$log"; then
    verdict="FAIL ($(grep -m1 'BENCH FAIL' "$log"))"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL (no BENCH PASS at the end)"
  else
    verdict=PASS
  fi
  printf '%-48s %6.2f s  %s\n' "$name" "$seconds" "$verdict"
}
export -f run_one
export build timeout_seconds

begin=$(date +%s.%N)
results=$(echo "$runs" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {})
elapsed=$(echo "$(date +%s.%N) - $begin" | bc)
echo "$results"
count=$(echo "$results" | grep -c . || true)
failed=$(echo "$results" | grep -c '  FAIL' || true)
expected=$(echo "$runs" | grep -c .)
printf '%d runs of the fault router testbench, %d failed, %.1f s on the wall with %d jobs\n' \
  "$count" "$failed" "$elapsed" "$jobs"
if [ "$count" -ne "$expected" ] || [ "$failed" -ne 0 ]; then
  echo "logs in $build/logs"
  exit 1
fi
