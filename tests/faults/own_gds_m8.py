#!/usr/bin/env python3
"""Deliberate test bug: adds one shape on M8 to the top cell of the routed GDS."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

# M8 is GDS layer 80, datatype 0, in the kit's layer map.
M8 = (80, 0)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
args = parser.parse_args()

source = args.results / "6_final.gds"
layout = db.Layout()
layout.read(str(source))
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells")
layer = layout.layer(*M8)
tops[0].shapes(layer).insert(db.DBox(10.0, 10.0, 12.0, 12.0))

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
target = source.with_name("6_final.fault.gds")
layout.write(str(target))
os.replace(target, source)
print(f"a 2 x 2 um box on M8 ({M8[0]}/{M8[1]}) added to {tops[0].name} in {source}")
