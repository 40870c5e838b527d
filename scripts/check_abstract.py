#!/usr/bin/env python3
"""The hand-off LEF abstract read back against the layout, the netlist and the pin order."""

import argparse
import csv
import re
import sys
from pathlib import Path

ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M6", "M7")
SUPPLY_EDGES = ("north", "south")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_UM = 0.002


class CheckError(Exception):
    pass


# LEF

def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    macro = None
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "class": None, "origin": (0.0, 0.0)}
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None and shapes is None:
            macro["class"] = words[1]
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin is not None:
            shapes = pin["shapes"]
        elif keyword == "OBS":
            shapes = obstructions
        elif keyword == "LAYER" and shapes is not None:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and shapes is not None:
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
            if layer is None or len(values) < 4 or len(values) % 2:
                raise CheckError(f"{path}:{number}: unreadable shape: {line.strip()}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA" and shapes is not None:
            raise CheckError(f"{path}:{number}: a via in a pin or obstruction, which this check does not read")
        elif keyword == "END":
            if shapes is not None and (len(words) == 1 or words[1] == ";"):
                shapes = None
                layer = None
            elif pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif len(words) > 1 and words[1] == macro["name"]:
                break
    if macro is None:
        raise CheckError(f"{path} holds no macro")
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
    return macro, pins, obstructions


# Layout, netlist and pin order

def die_of(def_path):
    text = def_path.read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (units and die):
        raise CheckError(f"{def_path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    return x2 - x1, y2 - y1


def netlist_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module {top}")
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M):
        if bits:
            high, low = (int(value) for value in bits.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise CheckError(f"{path}: module {top} declares no ports")
    return ports


def read_order(path):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or not {"port", "edge", "layer", "x_um", "y_um"} <= set(rows[0]):
        raise CheckError(f"pin order {path} has no rows or lacks columns")
    return {row["port"]: row for row in rows}


def edges_touched(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touched = set()
    if x1 <= TOLERANCE_UM:
        touched.add("west")
    if y1 <= TOLERANCE_UM:
        touched.add("south")
    if x2 >= width - TOLERANCE_UM:
        touched.add("east")
    if y2 >= height - TOLERANCE_UM:
        touched.add("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--top", default="vieques_iommu", help="the block's module and macro name")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed layout, for the die size")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--order", type=Path, required=True, help="pin order CSV")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_file, args.netlist, args.order):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        macro, pins, obstructions = read_lef(args.lef)
        die = die_of(args.def_file)
        ports = netlist_ports(args.netlist, args.top)
        order = read_order(args.order)
    except (CheckError, ValueError) as error:
        print(f"check_abstract: {error}")
        print("FAIL")
        return 1

    problems = []
    width, height = macro["size"]

    # Macro
    if macro["name"] != args.top:
        problems.append(f"the macro is {macro['name']}, not {args.top}")
    if macro["class"] != "BLOCK":
        problems.append(f"the macro is of class {macro['class']}, not BLOCK")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"the macro's origin is {macro['origin']}, not (0, 0)")
    if abs(width - die[0]) > TOLERANCE_UM or abs(height - die[1]) > TOLERANCE_UM:
        problems.append(f"the macro is {width:g} x {height:g} um, the layout's die {die[0]:g} x {die[1]:g} um")

    # Pin names against the netlist
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        problems.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"pin {name} is no port of the netlist")
    for name in sorted(set(signals) & set(ports)):
        if signals[name]["direction"] != ports[name]:
            problems.append(f"pin {name} is {signals[name]['direction']}, the netlist has {ports[name]}")

    # Edge, layer and place of every signal pin
    for name in sorted(set(ports) - set(order)):
        problems.append(f"port {name} is not in the pin order")
    for name, pin in sorted(signals.items()):
        row = order.get(name)
        if row is None or not pin["shapes"]:
            if not pin["shapes"]:
                problems.append(f"pin {name} has no shape")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [row["layer"]]:
            problems.append(f"pin {name} is on {', '.join(layers)}, the pin order gives {row['layer']}")
        touched = set().union(*(edges_touched(shape, width, height) for shape in pin["shapes"]))
        if touched != {row["edge"]}:
            where = ", ".join(sorted(touched)) or "no edge"
            problems.append(f"pin {name} touches {where}, the pin order gives the {row['edge']} edge")
        x = (min(shape[1] for shape in pin["shapes"]) + max(shape[3] for shape in pin["shapes"])) / 2
        y = (min(shape[2] for shape in pin["shapes"]) + max(shape[4] for shape in pin["shapes"])) / 2
        if abs(x - float(row["x_um"])) > TOLERANCE_UM or abs(y - float(row["y_um"])) > TOLERANCE_UM:
            problems.append(f"pin {name} is at ({x:.3f}, {y:.3f}), the pin order gives ({row['x_um']}, {row['y_um']})")

    # Supply pins at the strap ends
    # The chip has no layer above M7 and may not enter the obstruction, so it
    # can join a supply shape only where that shape meets the outline.
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use.lower()} pin {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if not layers or not set(layers) <= set(SUPPLY_LAYERS):
            problems.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not on {' and '.join(SUPPLY_LAYERS)}")
        inside = [shape for shape in pin["shapes"] if not edges_touched(shape, width, height)]
        if inside:
            _, x1, y1, x2, y2 = inside[0]
            problems.append(f"supply pin {name}: {len(inside)} of {len(pin['shapes'])} shapes meet no edge of the "
                            f"outline, such as ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}), so a chip on M1 to M7 cannot reach them")
        for edge in SUPPLY_EDGES:
            if not any(edge in edges_touched(shape, width, height) for shape in pin["shapes"]):
                problems.append(f"supply pin {name} has no shape on the {edge} edge")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
            problems.append(f"supply pin {name} is not expected")

    # Layers of every shape
    used = {}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            used.setdefault(shape[0], set()).add(f"pin {name}")
    for shape in obstructions:
        used.setdefault(shape[0], set()).add("obstruction")
        if shape[1] < -TOLERANCE_UM or shape[2] < -TOLERANCE_UM or shape[3] > width + TOLERANCE_UM or shape[4] > height + TOLERANCE_UM:
            problems.append(f"an obstruction on {shape[0]} reaches outside the macro: {shape[1:]}")
    for layer, owners in sorted(used.items()):
        if layer not in ROUTING:
            problems.append(f"shapes on {layer}, which is no layer of M1 to M7 ({', '.join(sorted(owners)[:3])})")
    if not obstructions:
        problems.append("the abstract has no obstruction")

    obstructed = sorted({shape[0] for shape in obstructions}, key=lambda layer: (layer not in ROUTING, layer))
    print(f"{args.lef}: macro {macro['name']} {width:g} x {height:g} um, {len(signals)} signal pins, "
          f"{len(pins) - len(signals)} supply pins, obstructions on {', '.join(obstructed) or 'no layer'}")
    print(f"layout {args.def_file}: die {die[0]:g} x {die[1]:g} um; netlist {args.netlist}: {len(ports)} ports; "
          f"pin order {args.order}: {len(order)} pins")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"{len(problems)} differences")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
