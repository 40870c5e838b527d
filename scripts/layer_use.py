#!/usr/bin/env python3
"""Track use of one routing layer in a routed DEF, over the macros and in given windows."""
import argparse
import re
import sys
from collections import defaultdict


class LayerError(Exception):
    pass


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise LayerError("no macro sizes in " + " ".join(lef_paths))
    return sizes


def merge(spans):
    total = 0
    end = None
    start = None
    for low, high in sorted(spans):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def read_def(path, layer, sizes):
    units = None
    tracks = None
    macros = []
    # y -> list of (x low, x high), signal and power apart
    wires = {"signal": defaultdict(list), "power": defaultdict(list)}
    section = None
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    segment = re.compile(r"(?:ROUTED|NEW)\s+" + re.escape(layer) + r"\s+(\d+\s+)?(?:\+\s*SHAPE\s+\w+\s+)?"
                         + point + r"\s*" + point)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = int(words[3])
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == layer:
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = {"COMPONENTS": "components", "SPECIALNETS": "power", "NETS": "signal"}[words[0]]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                found = re.search(r"(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not found:
                    raise LayerError(f"macro {words[1]} has no location: {line.strip()}")
                width, height = sizes[words[2]]
                x, y = int(found.group(2)), int(found.group(3))
                macros.append((words[1], x, y, x + round(width * units), y + round(height * units)))
            elif section in ("signal", "power"):
                for found in segment.finditer(line):
                    x1, y1, x2, y2 = found.group(2), found.group(3), found.group(4), found.group(5)
                    y2 = y1 if y2 == "*" else y2
                    x2 = x1 if x2 == "*" else x2
                    if y1 != y2:
                        continue
                    low, high = sorted((int(x1), int(x2)))
                    if high > low:
                        wires[section][int(y1)].append((low, high))
    if units is None or tracks is None:
        raise LayerError(f"{path}: no units or no {layer} tracks")
    if not macros:
        raise LayerError(f"{path}: no macros placed")
    if not wires["signal"]:
        raise LayerError(f"{path}: no signal wires on {layer}")
    return units, tracks, macros, wires


def use(box, tracks, wires):
    x_low, y_low, x_high, y_high = box
    start, count, step = tracks
    lines = [start + step * index for index in range(count) if y_low <= start + step * index <= y_high]
    if not lines:
        raise LayerError(f"no tracks in {box}")
    width = x_high - x_low
    result = {}
    for kind in ("signal", "power"):
        covered = []
        for y in lines:
            spans = [(max(low, x_low), min(high, x_high)) for low, high in wires[kind].get(y, [])
                     if high > x_low and low < x_high]
            covered.append(merge(spans) / width)
        result[kind] = covered
    free = [1 - signal - power for signal, power in zip(result["signal"], result["power"])]
    return {
        "tracks": len(lines),
        "signal": sum(result["signal"]) / len(lines),
        "power": sum(result["power"]) / len(lines),
        "full": sum(1 for value in free if value < 0.1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--window", action="append", default=[],
                        help="NAME:XLOW,YLOW,XHIGH,YHIGH in um")
    args = parser.parse_args()

    units, tracks, macros, wires = read_def(args.def_file, args.layer, macro_sizes(args.lef))
    print(f"{args.layer}: {tracks[1]} tracks at {tracks[2] / units:.3f} um; signal and power share of each track's length")
    print(f"{'region':<48} {'tracks':>6} {'signal':>7} {'power':>6} {'full':>5}")

    def show(name, box):
        figures = use(box, tracks, wires)
        print(f"{name:<48} {figures['tracks']:>6} {100 * figures['signal']:>6.1f}% {100 * figures['power']:>5.1f}%"
              f" {figures['full']:>5}")
        return figures

    every = {"tracks": 0, "signal": 0.0, "power": 0.0, "full": 0}
    for name, x_low, y_low, x_high, y_high in sorted(macros, key=lambda entry: (entry[1], entry[2])):
        figures = show(name, (x_low, y_low, x_high, y_high))
        every["tracks"] += figures["tracks"]
        every["signal"] += figures["signal"] * figures["tracks"]
        every["power"] += figures["power"] * figures["tracks"]
        every["full"] += figures["full"]
    print(f"{'over every macro':<48} {every['tracks']:>6} {100 * every['signal'] / every['tracks']:>6.1f}%"
          f" {100 * every['power'] / every['tracks']:>5.1f}% {every['full']:>5}")

    for window in args.window:
        name, _, corners = window.partition(":")
        values = [float(value) for value in corners.split(",")]
        if len(values) != 4:
            raise LayerError(f"bad window {window}")
        show(name, tuple(round(value * units) for value in values))


if __name__ == "__main__":
    try:
        main()
    except (LayerError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
