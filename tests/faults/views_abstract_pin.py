#!/usr/bin/env python3
"""Deliberate test bug: moves req_valid[0] in the hand-off abstract from the south edge to the west edge."""

import argparse
import re
import sys
from pathlib import Path

PIN = "req_valid[0]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, nargs="?", default=Path("build/handoff/vieques_iommu.lef"))
    path = parser.parse_args().view
    text = path.read_text()
    start = text.find(f"  PIN {PIN}\n")
    end = text.find(f"  END {PIN}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{path} has no pin {PIN}")

    # A south pin (x1 0 x2 y2) turns into a west pin (0 x1 y2 x2) at the same offset.
    def turned(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  0 {x1:g} {y2 - y1:g} {x2:g} ;"

    block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", turned, text[start:end])
    path.write_text(text[:start] + block + text[end:])
    print(f"{path}: {PIN} moved to the west edge")


if __name__ == "__main__":
    main()
