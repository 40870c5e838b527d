#!/usr/bin/env python3
"""Deliberate test bug: damages the derived technology LEF for the technology check."""

import argparse
import os
import re
import sys
from pathlib import Path

TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def block(text, name):
    found = re.search(r"^LAYER " + name + r"\n.*?^END " + name + r"\n", text, re.M | re.S)
    if not found:
        sys.exit(f"tech_lef: no LAYER {name} block")
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=["m8_left_in", "m3_spacing"])
parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7_7m"))
parser.add_argument("--kit", type=Path,
                    default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
args = parser.parse_args()

derived = args.platform / TECH_LEF
text = derived.read_text()

# M8 block of the kit put back after M7
if args.fault == "m8_left_in":
    m8 = block((args.kit / TECH_LEF).read_text(), "M8").group(0)
    end_m7 = block(text, "M7").end()
    text = text[:end_m7] + "\n" + m8 + text[end_m7:]

# M3 minimum spacing from 18 to 20 nm
else:
    m3 = block(text, "M3")
    changed, count = re.subn(r"^ SPACING 0\.018 ;", " SPACING 0.020 ;", m3.group(0), count=1, flags=re.M)
    if count != 1:
        sys.exit("tech_lef: no M3 spacing line")
    text = text[:m3.start()] + changed + text[m3.end():]

# Replaced rather than written in place, in case the file is shared by a link
derived.unlink()
derived.write_text(text)
print(f"tech_lef: {args.fault} written into {derived}")
