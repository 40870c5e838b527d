#!/usr/bin/env bash
# Run the testbench in Poppy, four-state, with the runs of tb/runs.txt.
#   tools/run_bench_poppy.sh [-j JOBS] [--lanes1] [--period NS] [--only TEST]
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

for file in rtl/*.sv models/*.sv; do
  if ! grep -qx "$file" tb/files.f; then
    echo "FAIL: $file is not listed in tb/files.f" >&2
    exit 1
  fi
done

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

build=build/bench/poppy_$top
rm -rf "$build/logs"
mkdir -p "$build/logs"

# poppy sim compiles and runs at once and exits 1 on $error
run_one() {
  local plusargs=$1
  local name log begin seconds verdict status
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
  log=$build/logs/$name.log
  begin=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  poppy sim -f tb/files.f --top "$top" --threads 1 $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  elif [ "$(grep -v -e '^poppy: warning' -e ': warning: ' -e '^[[:space:]]*$' "$log" | grep -v '^FIGURE ' | tail -1)" = "BENCH PASS" ]; then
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
failed=$(echo "$results" | grep -c 'FAIL$' || true)
count=$(echo "$results" | grep -c . || true)
printf '%d runs in Poppy, %d failed, %.2f s on the wall with %d jobs\n' "$count" "$failed" "$elapsed" "$jobs"
if [ "$count" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "logs in $build/logs"
  exit 1
fi
