#!/usr/bin/env python3
"""Global-route congestion of M5, M6 and M7 from the route guides, drawn as a PNG."""

import argparse
import glob
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

LAYERS = ("M5", "M6", "M7")
SCALE = 2


class PictureError(Exception):
    pass


# Technology and macro views

def read_technology(path):
    """Direction, pitch, width and spacing of each routing layer, in microns."""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", path.read_text(), re.S | re.M):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        fields = {}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            match = re.search(rf"^\s*{key}\s+([\w.]+)", body, re.M)
            if match:
                fields[key] = match.group(1)
        layers[name] = {
            "vertical": fields.get("DIRECTION") == "VERTICAL",
            "pitch": float(fields["PITCH"]),
            "width": float(fields["WIDTH"]),
            "spacing": float(fields.get("SPACING", 0)),
        }
    return layers


def read_macros(paths):
    """Size and obstructed layers of each macro master."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
            layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
            macros[name] = (float(size.group(1)), float(size.group(2)), layers)
    return macros


# Outline, gcell grid, tracks, macros and straps from the DEF

def read_def(path, masters):
    design = {"macros": [], "straps": {layer: [] for layer in LAYERS}, "tracks": {}}
    section = None
    units = 1000.0
    with open(path, errors="replace") as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif line.startswith("GCELLGRID"):
                    axis, start, count, step = re.match(r"GCELLGRID\s+(\w)\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", line).groups()
                    design["gcell_" + axis.lower()] = (int(start), int(count), int(step))
                elif line.startswith("TRACKS"):
                    axis, start, count, step, layer = re.match(
                        r"TRACKS\s+(\w)\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line).groups()
                    design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("SPECIALNETS"):
                    section = "special"
                elif line.startswith("NETS"):
                    break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and match.group(2) in masters:
                    name, master, x, y, orientation = match.groups()
                    width, height, layers = masters[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x), int(y)
                    design["macros"].append((name, x, y, x + round(width * units), y + round(height * units), layers))
            elif section == "special":
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and match.group(1) in LAYERS and int(match.group(2)) > 0:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    design["straps"][layer].append((int(width), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    for key in ("die", "gcell_x", "gcell_y"):
        if key not in design:
            raise PictureError(f"{path} has no {key.upper().replace('_', ' ')}")
    design["units"] = units
    return design


# Demand per gcell from the guides

def read_demand(path, design, technology):
    x_start, columns, x_step = design["gcell_x"]
    y_start, rows, y_step = design["gcell_y"]
    boxes = {layer: [] for layer in LAYERS}
    nets = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in boxes:
                boxes[fields[4]].append([int(value) for value in fields[:4]])
            elif len(fields) == 1 and fields[0] == "(":
                nets += 1
    if nets == 0:
        raise PictureError(f"{path} holds no net")

    demand = {}
    for layer, rectangles in boxes.items():
        array = np.array(rectangles, dtype=np.int64).reshape(-1, 4)
        column_0 = np.clip((array[:, 0] - x_start) // x_step, 0, columns - 1)
        column_1 = np.clip((array[:, 2] - 1 - x_start) // x_step, 0, columns - 1)
        row_0 = np.clip((array[:, 1] - y_start) // y_step, 0, rows - 1)
        row_1 = np.clip((array[:, 3] - 1 - y_start) // y_step, 0, rows - 1)

        # A guide of one gcell along the preferred direction is a via landing,
        # not a wire through the gcell, so it adds no demand.
        if technology[layer]["vertical"]:
            wires = row_1 > row_0
        else:
            wires = column_1 > column_0
        difference = np.zeros((rows + 1, columns + 1), dtype=np.int64)
        np.add.at(difference, (row_0[wires], column_0[wires]), 1)
        np.add.at(difference, (row_0[wires], column_1[wires] + 1), -1)
        np.add.at(difference, (row_1[wires] + 1, column_0[wires]), -1)
        np.add.at(difference, (row_1[wires] + 1, column_1[wires] + 1), 1)
        demand[layer] = difference.cumsum(0).cumsum(1)[:rows, :columns]
    return demand, nets


# Free tracks per gcell

def read_capacity(design, technology):
    x_start, columns, x_step = design["gcell_x"]
    y_start, rows, y_step = design["gcell_y"]
    units = design["units"]
    capacity = {}
    for layer in LAYERS:
        rule = technology[layer]
        vertical = rule["vertical"]

        # Vertical layers take their tracks from TRACKS X, horizontal ones from TRACKS Y.
        key = (layer, "X" if vertical else "Y")
        if key not in design["tracks"]:
            raise PictureError(f"the DEF has no TRACKS {key[1]} for {layer}")
        start, count, step = design["tracks"][key]
        tracks = start + step * np.arange(count)
        across_start, across_count, across_step = (x_start, columns, x_step) if vertical else (y_start, rows, y_step)
        along_start, along_count, along_step = (y_start, rows, y_step) if vertical else (x_start, columns, x_step)
        track_cell = np.clip((tracks - across_start) // across_step, 0, across_count - 1)

        # A strap takes every track whose wire would come closer than the
        # minimum spacing to it.
        blocked = np.zeros((count, along_count + 1), dtype=np.int32)
        half_wire = rule["width"] * units / 2 + rule["spacing"] * units
        for width, x0, y0, x1, y1 in design["straps"][layer]:
            if vertical and x0 != x1 or not vertical and y0 != y1:
                continue
            centre, low, high = (x0, y0, y1) if vertical else (y0, x0, x1)
            first, last = np.searchsorted(tracks, [centre - width / 2 - half_wire, centre + width / 2 + half_wire])
            cell_0 = max(0, min(along_count - 1, (low - along_start) // along_step))
            cell_1 = max(0, min(along_count - 1, (high - 1 - along_start) // along_step))
            blocked[first:last, cell_0] += 1
            blocked[first:last, cell_1 + 1] -= 1
        free = (blocked.cumsum(1)[:, :along_count] == 0).astype(np.int32)

        per_cell = np.zeros((across_count, along_count), dtype=np.int32)
        np.add.at(per_cell, track_cell, free)
        layer_capacity = per_cell.T if vertical else per_cell

        for name, x0, y0, x1, y1, obstructed in design["macros"]:
            if layer in obstructed:
                layer_capacity[(y0 - y_start) // y_step:(y1 - 1 - y_start) // y_step + 1,
                               (x0 - x_start) // x_step:(x1 - 1 - x_start) // x_step + 1] = 0
        capacity[layer] = layer_capacity
    return capacity


# Drawing

GLYPHS = {
    "0": ".###.#...##..###.#.###..##...#.###.", "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####", "3": "####.....#....#.###.....#....#####.",
    "4": "...#...##..#.#.#..#.#####...#....#.", "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.", "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.", "9": ".###.#...##...#.####....#...#..##..",
    "%": "##...##..#...#...#...#...#..##...##", "/": ".........#...#...#...#...#.........",
    ">": "#.....#.....#.....#...#...#...#....", ".": "...............................##..",
    "A": ".###.#...##...#######...##...##...#", "C": ".###.#...##....#....#....#...#.###.",
    "D": "####.#...##...##...##...##...#####.", "E": "######....#....####.#....#....#####",
    "H": "#...##...##...#######...##...##...#", "I": ".###...#....#....#....#....#...###.",
    "L": "#....#....#....#....#....#....#####", "M": "#...###.###.#.##.#.##...##...##...#",
    "N": "#...###..##.#.##..###...##...##...#", "O": ".###.#...##...##...##...##...#.###.",
    "P": "####.#...##...#####.#....#....#....", "R": "####.#...##...#####.#.#..#..#.#...#",
    "S": ".#####....#.....###.....#....#####.", "T": "#####..#....#....#....#....#....#..",
    "U": "#...##...##...##...##...##...#.###.", "V": "#...##...##...##...##...#.#.#...#..",
    "Y": "#...##...#.#.#...#....#....#....#..", "Z": "#####....#...#...#...#...#....#####",
    "G": ".###.#...##....#.####...##...#.###.", " ": "",
}


def draw_text(image, text, x, y, size, colour):
    for character in text.upper():
        pattern = GLYPHS[character].ljust(35, ".")
        for index, mark in enumerate(pattern):
            if mark == "#":
                row, column = divmod(index, 5)
                image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


STOPS = np.array([0.0, 0.25, 0.5, 0.75, 1.0, 1.25])
COLOURS = np.array([(16, 20, 60), (30, 80, 170), (30, 160, 120), (235, 210, 40), (225, 50, 30), (230, 40, 220)])


def colour_map(ratio):
    clipped = np.clip(ratio, STOPS[0], STOPS[-1])
    return np.stack([np.interp(clipped, STOPS, COLOURS[:, channel]) for channel in range(3)], axis=-1).astype(np.uint8)


def outline(image, x0, y0, x1, y1, colour):
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace"))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def draw(design, technology, demand, capacity, path, comment):
    x_start, columns, x_step = design["gcell_x"]
    y_start, rows, y_step = design["gcell_y"]
    margin = 12
    title = 7 * SCALE + 2 * margin
    panel_width = columns * SCALE
    panel_height = rows * SCALE
    bar_height = 16 + 7 * SCALE + 3 * margin
    width = panel_width + 2 * margin
    height = len(LAYERS) * (title + panel_height) + bar_height
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    ink = (0, 0, 0)

    top = 0
    for layer in LAYERS:
        direction = "vertical" if technology[layer]["vertical"] else "horizontal"
        draw_text(image, f"{layer} {direction}", margin, top + margin, SCALE, ink)
        top += title

        # The map's rows run south to north, so they are flipped for the image.
        ratio = np.where(capacity[layer] > 0, demand[layer] / np.maximum(capacity[layer], 1), 0.0)
        panel = colour_map(ratio)
        panel[capacity[layer] == 0] = (110, 110, 110)
        panel = np.repeat(np.repeat(panel[::-1], SCALE, axis=0), SCALE, axis=1)
        image[top:top + panel_height, margin:margin + panel_width] = panel

        for name, x0, y0, x1, y1, _ in design["macros"]:
            left = margin + (x0 - x_start) * SCALE // x_step
            right = margin + min(panel_width - 1, (x1 - x_start) * SCALE // x_step)
            upper = top + panel_height - 1 - min(panel_height - 1, (y1 - y_start) * SCALE // y_step)
            lower = top + panel_height - 1 - (y0 - y_start) * SCALE // y_step
            outline(image, left, upper, right, lower, (255, 255, 255))
        top += panel_height

    # Colour bar
    bar_top = top + margin
    bar_width = panel_width // 2
    ramp = np.linspace(STOPS[0], STOPS[-1], bar_width)
    image[bar_top:bar_top + 16, margin:margin + bar_width] = colour_map(ramp)[None, :, :]
    for value in (0.0, 0.5, 1.0, 1.25):
        x = margin + int(round(value / STOPS[-1] * (bar_width - 1)))
        image[bar_top + 16:bar_top + 16 + margin // 2, x] = ink
        label = f"{'>' if value == STOPS[-1] else ''}{value * 100:.0f}%"
        draw_text(image, label, max(margin, min(x - 3 * SCALE * len(label), width - 6 * SCALE * len(label))),
                  bar_top + 16 + margin // 2 + 2, SCALE, ink)
    draw_text(image, "demand / capacity", margin + bar_width + 2 * margin, bar_top + 2, SCALE, ink)
    write_png(path, image, comment)


# Summary

def hot_spots(ratio, capacity, x_step, y_step, units, window=10, count=4):
    """The windows of window x window gcells with the highest mean ratio, apart from each other."""
    rows, columns = ratio.shape
    usable = capacity > 0
    totals = np.pad(np.where(usable, ratio, 0.0), ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    cells = np.pad(usable.astype(float), ((1, 0), (1, 0))).cumsum(0).cumsum(1)

    def box_sum(array):
        return array[window:, window:] - array[:-window, window:] - array[window:, :-window] + array[:-window, :-window]

    mean = box_sum(totals) / np.maximum(box_sum(cells), 1)
    spots = []
    for _ in range(count):
        row, column = np.unravel_index(np.argmax(mean), mean.shape)
        spots.append((column * x_step / units, row * y_step / units, (column + window) * x_step / units,
                      (row + window) * y_step / units, mean[row, column]))
        mean[max(0, row - 2 * window):row + 2 * window, max(0, column - 2 * window):column + 2 * window] = -1
    return spots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--guide", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files or patterns of the macros")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.guide, args.tech_lef):
            if not path.is_file():
                raise PictureError(f"{path} not found")
        macro_lefs = sorted({path for pattern in args.macro_lef for path in glob.glob(pattern)})
        if not macro_lefs:
            raise PictureError(f"no macro LEF matches {' '.join(args.macro_lef)}")
        technology = read_technology(args.tech_lef)
        missing = [layer for layer in LAYERS if layer not in technology]
        if missing:
            raise PictureError(f"{args.tech_lef} defines no {', '.join(missing)}")
        design = read_def(args.def_file, read_macros(macro_lefs))
        demand, nets = read_demand(args.guide, design, technology)
        capacity = read_capacity(design, technology)
    except (PictureError, OSError, ValueError) as error:
        print(f"congestion_picture: {error}")
        return 1

    x_start, columns, x_step = design["gcell_x"]
    _, rows, y_step = design["gcell_y"]
    units = design["units"]
    print(f"Congestion of {', '.join(LAYERS)} from {args.guide} ({nets} nets) on {args.def_file}")
    print(f"  {columns} x {rows} gcells of {x_step / units:g} x {y_step / units:g} um, {len(design['macros'])} macros")
    for layer in LAYERS:
        usable = capacity[layer] > 0
        ratio = np.where(usable, demand[layer] / np.maximum(capacity[layer], 1), 0.0)
        straps = len(design["straps"][layer])
        obstructing = sum(layer in macro[5] for macro in design["macros"])
        print(f"  {layer} {'vertical' if technology[layer]['vertical'] else 'horizontal'}: {straps} strap segments, "
              f"{obstructing} macros obstruct it, capacity {capacity[layer][usable].mean():.1f} tracks a gcell on average, "
              f"{(~usable).sum()} gcells without a free track")
        print(f"     demand/capacity mean {ratio[usable].mean() * 100:.1f}%, 99th percentile "
              f"{np.percentile(ratio[usable], 99) * 100:.0f}%, max {ratio.max() * 100:.0f}%, "
              f"{(ratio > 0.9).sum()} gcells above 90%, {(ratio > 1.0).sum()} above 100%")
        for x0, y0, x1, y1, mean in hot_spots(ratio, capacity[layer], x_step, y_step, units):
            print(f"     hot spot x {x0:.1f}-{x1:.1f} um, y {y0:.1f}-{y1:.1f} um: mean {mean * 100:.0f}%")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    draw(design, technology, demand, capacity, args.out,
         f"Generated by scripts/congestion_picture.py from {args.guide.name} and {args.def_file.name}")
    print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
