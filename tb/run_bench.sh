#!/usr/bin/env bash
# Build the testbench with Verilator and run every line of tb/runs.txt.
#   tb/run_bench.sh [-j JOBS] [--lanes1] [--period NS] [--only TEST]
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=8
top=vieques_iommu_tb
period=0.6896
only=
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    --lanes1) top=vieques_iommu_lanes1_tb; shift ;;
    --period) period=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

# Every RTL file and macro model must be in the list
for file in rtl/*.sv models/*.sv; do
  if ! grep -qx "$file" tb/files.f; then
    echo "FAIL: $file is not listed in tb/files.f" >&2
    exit 1
  fi
done

# The one-lane top runs a subset of the tests and is not signed off
if [ "$top" = vieques_iommu_lanes1_tb ]; then
  runs=$(printf '%s\n' "+test=workload +seed=21" "+test=latency +seed=22" "+test=order +seed=23" \
    "+test=faults +seed=24" "+test=race +seed=25" "+test=early +seed=26" "+test=outcome +seed=27")
else
  runs=$(grep -v '^[[:space:]]*$' tb/runs.txt | grep -v '^#')
fi
if [ -n "$only" ]; then
  runs=$(echo "$runs" | grep -e "+test=$only\b" || true)
fi
if [ -z "$runs" ]; then
  echo "FAIL: no run selected" >&2
  exit 1
fi

build=build/bench/$top
rm -rf "$build/logs"
mkdir -p "$build/logs"
echo "building $top"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --top-module "$top" -f tb/files.f -Mdir "$build/obj" -j 4 \
    > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log" >&2 || tail -20 "$build/build.log" >&2
  echo "FAIL: build of $top" >&2
  exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# One run: its log, its wall time and its verdict, as sign-off reads them
run_one() {
  local plusargs=$1
  local name log begin seconds verdict body
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
  log=$build/logs/$name.log
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/V$top" $plusargs +verilator+error+limit+20 +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  body=$(sed -e '/^- .*: Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^[[:space:]]*$' || true)
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=FAIL
  elif [ "$(echo "$body" | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-62s %6.2f s  %s\n' "$name" "$seconds" "$verdict"
}
export -f run_one
export build top period

begin=$(date +%s.%N)
results=$(echo "$runs" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {})
elapsed=$(echo "$(date +%s.%N) - $begin" | bc)
echo "$results"
total=$(echo "$results" | awk '{sum += $(NF-2)} END {printf "%.2f", sum}')
failed=$(echo "$results" | grep -c 'FAIL$' || true)
count=$(echo "$results" | grep -c . || true)
grep -h '^FIGURE ' "$build"/logs/*.log 2>/dev/null | sort -u || true
printf '%d runs, %d failed; run time %.2f s in all, %.2f s on the wall with %d jobs\n' \
  "$count" "$failed" "$total" "$elapsed" "$jobs"
if [ "$count" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "logs in $build/logs"
  exit 1
fi
