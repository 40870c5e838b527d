#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist: run.sh [NETLIST] [BUILD] [TOP]
set -euo pipefail
trap 'echo "FAIL"' ERR

root="$(cd "$(dirname "$0")/../.." && pwd)"
netlist="$(realpath -m "${1:-$root/build/flow/results/asap7/vieques_iommu/base/6_final.v}")"
build="$(realpath -m "${2:-/var/cache/vieques/checks/scan}")"
top="${3:-vieques_iommu}"
platform="$root/build/platform/asap7_7m"
seed="${SEED:-1}"

if [ ! -f "$netlist" ]; then
  echo "scan shift: netlist $netlist not found"
  echo "FAIL"
  exit 1
fi
mkdir -p "$build"
cd "$build"

# Chains
echo "Tracing the chains of $netlist"
python3 "$root/tests/scan/trace_chains.py" "$netlist" --table chains.txt || { echo "FAIL"; exit 1; }

# Cell models
# The kit's Verilog models are RVT only and built on UDPs, so the models of
# every flavour are written from the typical Liberty. That leaves out the
# clock gate, which comes from models/, and the physical-only cells, which
# get empty modules.
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    liberty+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
  done
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || { echo "scan shift: Liberty $file not found"; echo "FAIL"; exit 1; }
done
yosys -q -l cells.log -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}") write_verilog -noattr cells.v"
{ grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$netlist" || true; } | sort -u \
  | awk '{ print "module " $1 "();\nendmodule" }' > physical_cells.v

# Build and run
# Two build jobs and one simulation thread keep the run within two cores.
verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module scan_shift_tb -DSCAN_DUT="$top" -Mdir obj \
  cells.v physical_cells.v "$root"/models/*.sv "$netlist" "$root/tests/scan/scan_shift_tb.sv" \
  > verilator.log 2>&1 || { tail -20 verilator.log; echo "FAIL"; exit 1; }

if obj/Vscan_shift_tb +chains=chains.txt +seed="$seed" | tee simulation.log; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
