#!/usr/bin/env python3
"""Deliberate test bug: turns the first R180 macro of the routed DEF to R0, so that it faces away from its partner."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
args = parser.parse_args()

source = args.results / "6_final.def"
target = source.with_suffix(".def.fault")
macro = re.compile(r"^(\s*-\s+(\S+)\s+fakeram\w*\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)S(\s*;)")
turned = None
with source.open() as original, target.open("w") as changed:
    for line in original:
        match = None if turned else macro.match(line)
        if match:
            turned = match.group(2)
            line = f"{match.group(1)}N{match.group(3)}\n"
        changed.write(line)
if turned is None:
    target.unlink()
    sys.exit(f"no macro in orientation S found in {source}")

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"{turned} turned from S (R180) to N (R0) in {source}")
