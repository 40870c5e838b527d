#!/usr/bin/env python3
"""Deliberate test bug: ties the scan enable of one flop in the routed netlist low, so that its chain stays whole but no longer shifts."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--index", type=int, default=1000, help="which scan flop, counted in the file")
args = parser.parse_args()

source = args.results / "6_final.v"
text = source.read_text()
flops = list(re.finditer(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) <= args.index:
    sys.exit(f"{source} has {len(flops)} scan flops, not {args.index + 1}")
flop = flops[args.index]
enable = re.search(r"\.SE\(([^()]+)\)", flop.group(2))
if not enable:
    sys.exit(f"{source}: scan flop {flop.group(1)} has no SE connection")

start = flop.start(2) + enable.start(1)
end = flop.start(2) + enable.end(1)
target = source.with_suffix(".v.fault")
target.write_text(text[:start] + "1'b0" + text[end:])

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"scan enable of {flop.group(1)} (net {enable.group(1)}) tied to 1'b0 in {source}")
