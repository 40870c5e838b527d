#!/usr/bin/env python3
"""Deliberate test bug: ties the scan input of one flop in the routed netlist low, which cuts its chain in two."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--index", type=int, default=1000, help="which scan input, counted in the file")
args = parser.parse_args()

source = args.results / "6_final.v"
text = source.read_text()
inputs = list(re.finditer(r"\.SI\((_\d+_|net\d+)\)", text))
if len(inputs) <= args.index:
    sys.exit(f"{source} has {len(inputs)} scan inputs on plain nets, not {args.index + 1}")
cut = inputs[args.index]

target = source.with_suffix(".v.fault")
target.write_text(text[:cut.start(1)] + "1'b0" + text[cut.end(1):])

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"scan input on net {cut.group(1)} tied to 1'b0 in {source}")
