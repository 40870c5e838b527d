#!/usr/bin/env python3
"""Deliberate test bug: lengthens flt_ready's setup arc in a hand-off timing model by 5 ps."""

import argparse
import re
import sys
from pathlib import Path

SHIFT_PS = 5.0


def shifted(match):
    values = [f"{float(value) + SHIFT_PS:g}" for value in match.group(1).split(",")]
    return f'"{",".join(values)}"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, nargs="?", default=Path("build/handoff/vieques_iommu_func_slow.lib"))
    path = parser.parse_args().view
    text = path.read_text()
    pin = re.search(r'pin\("flt_ready"\)\s*\{', text)
    if not pin:
        sys.exit(f"{path} has no pin flt_ready")
    setup = text.find("timing_type : setup_rising;", pin.end())
    end = text.find("\n    }\n", pin.end())
    if setup < 0 or setup > end:
        sys.exit(f"{path}: flt_ready has no setup arc")
    group_end = text.find("\n      }\n", setup)
    group = re.sub(r'"([-\d.,]+)"', shifted, text[setup:group_end])
    path.write_text(text[:setup] + group + text[group_end:])
    print(f"{path}: flt_ready setup arc lengthened by {SHIFT_PS:g} ps")


if __name__ == "__main__":
    main()
