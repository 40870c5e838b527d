#!/usr/bin/env bash
# Four-state X check in Poppy: no control output unknown after both resets.
# XCHECK_SOURCES names a patched copy of the sources (rtl, models, tb), and
# XCHECK_NETLIST a routed netlist to check as well, with cell models written
# from the typical Liberty. XCHECK_TOP is the block under test, XCHECK_BUILD
# the folder of the runs.
set -euo pipefail
cd "$(dirname "$0")/.."

period=${1:-0.6896}
build=${XCHECK_BUILD:-build/xcheck}
top=${XCHECK_TOP:-vieques_iommu}
sources=${XCHECK_SOURCES:-.}
netlist=${XCHECK_NETLIST:-}
mkdir -p "$build"

run_check() {
  local name=$1 files=$2 status=0 last
  poppy sim -f "$files" --top vieques_iommu_xcheck_tb +define+XCHECK_DUT="$top" +period_ns="$period" \
    > "$build/$name.log" 2>&1 || status=$?
  grep -e '^ERROR' -e 'BENCH' -e '^core edges' "$build/$name.log" | head -20 || true
  last=$(grep -v -e ': warning: ' -e '^poppy: warning' -e '^[[:space:]]*$' "$build/$name.log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL: X check of the $name, see $build/$name.log"
    return 1
  fi
  echo "X check of the $name passed"
}

# RTL
grep -E '^(rtl|models)/' "$sources/tb/files.f" | sed "s#^#$sources/#" > "$build/rtl.f"
echo tests/xcheck/vieques_iommu_xcheck_tb.sv >> "$build/rtl.f"
verdict=0
run_check rtl "$build/rtl.f" || verdict=1

# Netlist
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL: netlist $netlist not found"
    exit 1
  fi
  platform=build/platform/asap7_7m
  liberty=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
      liberty+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    done
  done
  for file in "${liberty[@]}"; do
    [ -f "$file" ] || { echo "FAIL: Liberty $file not found"; exit 1; }
  done
  yosys -q -l "$build/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}") write_verilog -noattr $build/cells.v"
  { grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$netlist" || true; } | sort -u \
    | awk '{ print "module " $1 "();\nendmodule" }' > "$build/physical_cells.v"
  { echo "$build/cells.v"; echo "$build/physical_cells.v"; grep -E '^models/' "$sources/tb/files.f" | sed "s#^#$sources/#"
    echo "$netlist"; echo tests/xcheck/vieques_iommu_xcheck_tb.sv; } > "$build/netlist.f"
  run_check netlist "$build/netlist.f" || verdict=1
fi
exit $verdict
