#!/usr/bin/env python3
"""Deliberate test bug: turns one AND2x2 of the routed netlist into an OR2x2, which has the same pins."""

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", type=Path, default=Path("build/flow/results/asap7/vieques_iommu/base"))
parser.add_argument("--index", type=int, default=100, help="which AND2x2, counted in the file")
args = parser.parse_args()

source = args.results / "6_final.v"
text = source.read_text()
gates = list(re.finditer(r"^(\s*)AND2x2(_ASAP7_75t_\w+\s+(\\\S+|\w+))", text, re.M))
if len(gates) <= args.index:
    sys.exit(f"{source} has {len(gates)} AND2x2 cells, not {args.index + 1}")
gate = gates[args.index]

target = source.with_suffix(".v.fault")
target.write_text(text[:gate.end(1)] + "OR2x2" + text[gate.start(2):])

# The new file is moved over the old one, so that a build copied with hard
# links never changes in place.
os.replace(target, source)
print(f"{gate.group(3)} turned from AND2x2 into OR2x2 in {source}")
