#!/usr/bin/env python3
"""Deliberate test bug: the hand-off abstract's VDD pin shapes stop 2.151 um short of the outline, as release 1.4's did."""

import argparse
import re
import sys
from pathlib import Path

PIN = "VDD"
SHORT_UM = 2.151


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, nargs="?", default=Path("build/handoff/vieques_iommu.lef"))
    path = parser.parse_args().view
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    start = text.find(f"  PIN {PIN}\n")
    end = text.find(f"  END {PIN}\n", start)
    if not size or start < 0 or end < 0:
        sys.exit(f"{path} has no SIZE or no pin {PIN}")
    width, height = (float(value) for value in size.groups())

    # Each shape is pulled back from every edge that it meets.
    def pulled(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        x1, y1 = max(x1, SHORT_UM), max(y1, SHORT_UM)
        x2, y2 = min(x2, width - SHORT_UM), min(y2, height - SHORT_UM)
        return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"

    block, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pulled, text[start:end])
    if not count:
        sys.exit(f"{path}: pin {PIN} has no shape")
    path.write_text(text[:start] + block + text[end:])
    print(f"{path}: {count} shapes of {PIN} pulled {SHORT_UM} um inside the outline")


if __name__ == "__main__":
    main()
