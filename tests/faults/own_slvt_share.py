#!/usr/bin/env python3
"""Deliberate test bug: swaps LVT logic cells of the routed DEF to SLVT until SLVT holds 40% of the logic cells."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--share", type=float, default=40.0)
args = parser.parse_args()

source = args.results / "6_final.def"
component = re.compile(r"^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(L|R|SL)(\s)")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Logic cells by flavour
counts = {"L": 0, "R": 0, "SL": 0}
with source.open() as original:
    for line in original:
        match = component.match(line)
        if match and not physical.match(match.group(2)):
            counts[match.group(3)] += 1
total = sum(counts.values())
needed = int(total * args.share / 100.0) + 1 - counts["SL"]
if total == 0 or needed > counts["L"]:
    sys.exit(f"{source}: {counts} cannot reach {args.share}% SLVT")

# Swap
target = source.with_suffix(".def.fault")
swapped = 0
with source.open() as original, target.open("w") as changed:
    for line in original:
        if swapped < needed:
            match = component.match(line)
            if match and match.group(3) == "L" and not physical.match(match.group(2)):
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}{line[match.end():]}"
                swapped += 1
        changed.write(line)

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"{swapped} LVT cells swapped to SLVT in {source}: {counts['SL'] + swapped} of {total} logic cells")
