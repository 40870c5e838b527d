#!/usr/bin/env python3
"""Deliberate test bug: moves the south pin req_valid[0] of the routed DEF to the north edge."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--pin", default="req_valid[0]")
args = parser.parse_args()

source = args.results / "6_final.def"
text = source.read_text()
die = re.search(r"^DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M)
entry = re.search(
    r"^(\s*-\s+" + re.escape(args.pin) + r"\s+\+\s+NET\b.*?\+\s*LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)"
    r"\s*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+)(-?\d+)(\s*\)\s*N\s*;)",
    text, re.M | re.S)
if not (die and entry):
    sys.exit(f"{source}: no DIEAREA or no pin {args.pin} in orientation N")

# The pin's box keeps its shape and now ends at the top of the die.
top = int(die.group(1))
y = top - int(entry.group(3))
target = source.with_suffix(".def.fault")
target.write_text(text[:entry.start(5)] + str(y) + text[entry.end(5):])

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"{args.pin} moved from y {entry.group(5)} to y {y}, against the north edge at {top}, in {source}")
