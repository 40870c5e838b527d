#!/usr/bin/env python3
"""Sign-off's power sources at the centre of every supply pin of a routed layout, as a TOML include."""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")
PORT = re.compile(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                  r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class SourceError(Exception):
    pass


def supply_pins(def_path):
    text = def_path.read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        raise SourceError(f"{def_path} has no UNITS or PINS section")
    scale = float(units.group(1))
    found = {}
    for entry in re.split(r"\n\s*-\s+", pins.group(1)):
        name = entry.split()[0] if entry.split() else ""
        if name not in SUPPLIES:
            continue
        ports = entry.split("+ PORT")[1:]
        points = []
        for port in ports:
            match = PORT.search(port)
            if not match:
                raise SourceError(f"{def_path}: a port of {name} could not be read: {' '.join(port.split())[:80]}")
            layer, x1, y1, x2, y2, x, y, orientation = match.groups()
            if orientation != "N":
                raise SourceError(f"{def_path}: a port of {name} has orientation {orientation}")
            centre_x = (int(x) + (int(x1) + int(x2)) / 2) / scale
            centre_y = (int(y) + (int(y1) + int(y2)) / 2) / scale
            points.append((layer, centre_x, centre_y))
        found[name] = points
    for name in SUPPLIES:
        if not found.get(name):
            raise SourceError(f"{def_path}: supply {name} has no pin")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--block", required=True, help="the block's name, for the header")
    args = parser.parse_args()
    try:
        found = supply_pins(args.def_file)
    except SourceError as error:
        print(f"supply_sources: {error}", file=sys.stderr)
        return 1

    lines = [
        f"# Power sources of {args.block} for sign-off's static IR drop: the centre of each",
        "# supply pin, where a chip on M1 to M7 joins the block's straps. Written by",
        "# scripts/supply_sources.py from the routed layout, and checked against it by",
        "# make check-sources. make supply-sources writes it again.",
        "",
        "[power]",
    ]
    for name in SUPPLIES:
        points = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found[name])
        lines.append(f"sources.{name} = [\n  {points},\n]")
    args.out.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{name} {len(found[name])}" for name in SUPPLIES)
    print(f"{args.out}: sources at the supply pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
