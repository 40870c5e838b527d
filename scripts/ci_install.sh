#!/usr/bin/env bash
# Packages of the build and its checks: Debian's are installed when missing,
# and the EDA tools of the machine image must be present.
set -euo pipefail
cd "$(dirname "$0")/.."

# Debian packages
missing=()
for pair in make:make python3:python3 sha256sum:coreutils realpath:coreutils tee:coreutils; do
  command -v "${pair%%:*}" > /dev/null || missing+=("${pair#*:}")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update
  apt-get install -y --no-install-recommends "${missing[@]}"
fi

# Open tools and the sign-off command
for tool in signoff openroad yosys verilator klayout; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "missing the ASAP7 platform" >&2; exit 1; }

# Tools of tools/
bash tools/check_tools.sh
