#!/usr/bin/env bash
# The four tools of this folder must be on PATH
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
  echo "$tool: $("$tool" --version 2>&1 | head -1)"
done
