#!/usr/bin/env python3
"""Deliberate test bug: turns the buffer that drives an output port of the routed netlist into an inverter."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--port", default="rsp_valid[0]")
args = parser.parse_args()

source = args.results / "6_final.v"
text = source.read_text()
driver = re.search(r"^(\s*)(?:BUF|HB)\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\(" + re.escape(args.port) + r"\)\);)",
                   text, re.M)
if not driver:
    sys.exit(f"{source}: no buffer drives {args.port}")

target = source.with_suffix(".v.fault")
target.write_text(text[:driver.end(1)] + f"INVx1_ASAP7_75t_{driver.group(2)}" + text[driver.start(3):])

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"the buffer driving {args.port} turned into INVx1_ASAP7_75t_{driver.group(2)} in {source}")
