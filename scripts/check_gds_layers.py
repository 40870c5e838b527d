#!/usr/bin/env python3
"""Shapes on M8, M9, V7 and V8 in a GDS of the seven-layer stack."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("V7", "M8", "V8", "M9")
ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class CheckError(Exception):
    pass


# The derived platform drops the upper layers from its own layer properties,
# so their numbers are read from the kit's original file.
def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/KLayout/asap7.lyp"


def layer_numbers(path):
    """GDS layer numbers by layer name, from a KLayout layer properties file."""
    if not path.is_file():
        raise CheckError(f"layer map {path} not found")
    numbers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", name)
        stream = re.match(r"\s*(\d+)/(\d+)", source)
        if label and stream:
            numbers.setdefault(label.group(1), set()).add(int(stream.group(1)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--layer-map", type=Path, default=default_layer_map(), help="KLayout .lyp of the full kit")
    parser.add_argument("--top", help="the one top cell that the GDS must have")
    args = parser.parse_args()

    try:
        numbers = layer_numbers(args.layer_map)
        missing = [name for name in FORBIDDEN + ROUTING if name not in numbers]
        if missing:
            raise CheckError(f"layer map {args.layer_map} lacks {', '.join(missing)}")
        if not args.gds.is_file():
            raise CheckError(f"{args.gds} not found")
        layout = db.Layout()
        layout.read(str(args.gds))
    except (CheckError, RuntimeError) as error:
        print(f"check_gds_layers: {error}")
        print("FAIL")
        return 1

    # Shapes are counted once per cell definition, so a cell placed many
    # times counts once. Any shape at all fails.
    shapes = {}
    cells = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        owners = [cell for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        shapes[info.layer] = shapes.get(info.layer, 0) + sum(cell.shapes(index).size() for cell in owners)
        cells.setdefault(info.layer, set()).update(cell.name for cell in owners)

    tops = [cell.name for cell in layout.top_cells()]
    print(f"{args.gds}: top cell {', '.join(tops)}, layer numbers from {args.layer_map}")
    routed = 0
    for name in ROUTING:
        routed += sum(shapes.get(number, 0) for number in numbers[name])
    failed = False
    if args.top and tops != [args.top]:
        print(f"check_gds_layers: the top cells are {', '.join(tops) or 'none'}, not {args.top} alone")
        failed = True
    if routed == 0:
        print("check_gds_layers: no shape on M1 to M7, so this is no routed layout")
        failed = True
    for name in FORBIDDEN:
        count = sum(shapes.get(number, 0) for number in numbers[name])
        owners = set().union(*(cells.get(number, set()) for number in numbers[name]))
        layers = "/".join(str(number) for number in sorted(numbers[name]))
        line = f"  {name:<3} (layer {layers}) {count:>9} shapes"
        if count:
            line += f" in {len(owners)} cells, such as {', '.join(sorted(owners)[:3])}"
            failed = True
        print(line)
    print(f"  M1 to M7 {routed:>14} shapes")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
