#!/usr/bin/env python3
"""Placed pins of vieques_iommu against the port list and the written pin order."""

import argparse
import csv
import difflib
import re
import sys
from pathlib import Path

# Ports of "Vieques-IOMMU interface", section Ports, in table order
PORTS = [
    ("core_clk", "INPUT", 1),
    ("hclk", "INPUT", 1),
    ("core_rst_n", "INPUT", 1),
    ("hresetn", "INPUT", 1),
    ("req_valid", "INPUT", 2),
    ("req_ready", "OUTPUT", 2),
    ("req_data", "INPUT", 256),
    ("rsp_valid", "OUTPUT", 2),
    ("rsp_data", "OUTPUT", 64),
    ("flt_valid", "OUTPUT", 1),
    ("flt_data", "OUTPUT", 192),
    ("flt_ready", "INPUT", 1),
    ("ahb_sel", "INPUT", 1),
    ("ahb_addr", "INPUT", 32),
    ("ahb_trans", "INPUT", 2),
    ("ahb_write", "INPUT", 1),
    ("ahb_size", "INPUT", 3),
    ("ahb_burst", "INPUT", 3),
    ("ahb_prot", "INPUT", 4),
    ("ahb_wdata", "INPUT", 32),
    ("ahb_ready", "INPUT", 1),
    ("ahb_readyout", "OUTPUT", 1),
    ("ahb_resp", "OUTPUT", 1),
    ("ahb_rdata", "OUTPUT", 32),
    ("scan_en", "INPUT", 1),
    ("scan_in", "INPUT", 16),
    ("scan_out", "OUTPUT", 16),
]
WIDTH = {name: width for name, _, width in PORTS}

# South edge groups, west to east, as in the interface's pin order. Each
# lists its ports, handshake first, with the bit range of its slot.
SOUTH_GROUPS = [
    ("request slot 0", [("req_valid", 0, 0), ("req_ready", 0, 0), ("req_data", 0, 127)]),
    ("response slot 0", [("rsp_valid", 0, 0), ("rsp_data", 0, 31)]),
    ("fault write channel", [("flt_valid", 0, 0), ("flt_ready", 0, 0), ("flt_data", 0, 191)]),
    ("response slot 1", [("rsp_valid", 1, 1), ("rsp_data", 32, 63)]),
    ("request slot 1", [("req_valid", 1, 1), ("req_ready", 1, 1), ("req_data", 128, 255)]),
]
SOUTH_LAYERS = {"M3", "M5"}
WEST_PREFIXES = ("ahb_", "scan_", "core_clk", "hclk", "core_rst_n", "hresetn")

# Offset rotation of each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def bit_name(port, bit):
    return port if WIDTH[port] == 1 else f"{port}[{bit}]"


def expected_south():
    names = []
    for _, members in SOUTH_GROUPS:
        for port, first, last in members:
            names += [bit_name(port, bit) for bit in range(first, last + 1)]
    return names


def all_port_bits():
    return {bit_name(name, bit): direction for name, direction, width in PORTS for bit in range(width)}


# DEF

def read_def(path):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise CheckError(f"{path} has no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+\s*SPECIAL\b|\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not (layer and place):
            pins[name] = None
            continue
        corners = [ORIENTATIONS[place.group(4)](int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
        box = [
            (int(place.group(2)) + min(corner[0] for corner in corners)) / scale,
            (int(place.group(3)) + min(corner[1] for corner in corners)) / scale,
            (int(place.group(2)) + max(corner[0] for corner in corners)) / scale,
            (int(place.group(3)) + max(corner[1] for corner in corners)) / scale,
        ]
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1),
            "x": (box[0] + box[2]) / 2,
            "y": (box[1] + box[3]) / 2,
            "edge": edge_of(box, die),
        }
    return die, pins


def edge_of(box, die):
    """The die edge that a pin shape touches, 'corner' for two and 'inside' for none."""
    touched = [
        edge
        for edge, touches in (
            ("west", box[0] <= die[0]),
            ("south", box[1] <= die[1]),
            ("east", box[2] >= die[2]),
            ("north", box[3] >= die[3]),
        )
        if touches
    ]
    if len(touched) == 1:
        return touched[0]
    return "corner" if touched else "inside"


# Pin order written by the floorplan

def read_order(path):
    if not path.is_file():
        raise CheckError(f"pin order {path} not found")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"order", "port", "edge", "layer", "x_um", "y_um"} <= set(rows[0]):
        raise CheckError(f"pin order {path} has no rows or lacks columns")
    return sorted(rows, key=lambda row: int(row["order"]))


# Comparison

def compare_sequence(label, placed, expected, problems):
    if placed == expected:
        return
    blocks = [block for block in difflib.SequenceMatcher(None, placed, expected, autojunk=False).get_opcodes() if block[0] != "equal"]
    problems.append(f"{label}: {len(placed)} pins placed, {len(expected)} expected, {len(blocks)} runs differ")
    for _, placed_first, placed_end, expected_first, expected_end in blocks[:6]:
        problems.append(
            f"  at position {placed_first}: placed {shorten(placed[placed_first:placed_end])}, "
            f"expected {shorten(expected[expected_first:expected_end])}"
        )


def shorten(names):
    if not names:
        return "nothing"
    return " ".join(names) if len(names) <= 4 else f"{names[0]} {names[1]} ... {names[-1]} ({len(names)} pins)"


def edge_sequence(pins, edge):
    along = "x" if edge in ("south", "north") else "y"
    members = sorted((pin[along], name) for name, pin in pins.items() if pin and pin["edge"] == edge)
    ties = [b for (pa, a), (pb, b) in zip(members, members[1:]) if abs(pa - pb) < 1e-6]
    return [name for _, name in members], ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--order", type=Path, help="pin order CSV of the floorplan (default: pin_order.csv beside the DEF)")
    args = parser.parse_args()
    order_path = args.order or args.def_file.with_name("pin_order.csv")

    try:
        if not args.def_file.is_file():
            raise CheckError(f"{args.def_file} not found")
        die, pins = read_def(args.def_file)
        order = read_order(order_path)
    except CheckError as error:
        print(f"check_pin_order: {error}")
        print("FAIL")
        return 1

    problems = []
    ports = all_port_bits()

    # Every port once, placed, with its direction
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} has no pin in the DEF")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} is no port of the interface")
    for name, pin in sorted(pins.items()):
        if name not in ports:
            continue
        if pin is None:
            problems.append(f"pin {name} is not placed")
        elif pin["direction"] != ports[name]:
            problems.append(f"pin {name} is {pin['direction']}, the interface has {ports[name]}")

    # South edge: the exact order, alternating M3 and M5
    south, ties = edge_sequence(pins, "south")
    compare_sequence("south edge", south, expected_south(), problems)
    for name in ties:
        problems.append(f"south pin {name} shares its position with its western neighbour")
    layers = [pins[name]["layer"] for name in south]
    for index, (west, east) in enumerate(zip(layers, layers[1:])):
        if west == east or {west, east} != SOUTH_LAYERS:
            problems.append(f"south pins {south[index]} and {south[index + 1]} are on {west} and {east}, not alternating M3 and M5")

    # West edge: the remaining ports, in the order the floorplan wrote
    west, ties = edge_sequence(pins, "west")
    west_expected = {name for name in ports if name.startswith(WEST_PREFIXES)}
    for name in sorted(west_expected - set(west)):
        problems.append(f"port {name} is not on the west edge")
    for name in ties:
        problems.append(f"west pin {name} shares its position with its southern neighbour")
    for edge, where in (("north", "on the north edge"), ("east", "on the east edge"), ("corner", "in a corner of the die"), ("inside", "off the die edge")):
        for name in edge_sequence(pins, edge)[0]:
            problems.append(f"pin {name} is {where}")

    # Written order against the placed pins
    for edge, placed in (("south", south), ("west", west)):
        written = [row["port"] for row in order if row["edge"] == edge]
        compare_sequence(f"{edge} edge against {order_path.name}", placed, written, problems)
    for row in order:
        pin = pins.get(row["port"])
        if not pin:
            continue
        if row["edge"] != pin["edge"] or row["layer"] != pin["layer"]:
            problems.append(f"{row['port']}: {order_path.name} gives {row['edge']} {row['layer']}, the DEF {pin['edge']} {pin['layer']}")
        elif abs(float(row["x_um"]) - pin["x"]) > 0.002 or abs(float(row["y_um"]) - pin["y"]) > 0.002:
            problems.append(
                f"{row['port']}: {order_path.name} gives ({row['x_um']}, {row['y_um']}), the DEF ({pin['x']:.3f}, {pin['y']:.3f})"
            )

    print(f"{args.def_file}: {len(pins)} signal pins, {len(south)} south, {len(west)} west, die {die[2]:g} x {die[3]:g} um")
    print(f"pin order {order_path}: {len(order)} rows")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"{sum(not problem.startswith(' ') for problem in problems)} differences")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
