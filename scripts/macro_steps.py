#!/usr/bin/env python3
"""Distances of the SRAM search steps, from a placed DEF or from a planned floorplan.

    macro_steps.py --lef-dir DIR --def FILE.def           macros as placed
    macro_steps.py --lef-dir DIR --plan FILE.csv          macros as planned

A plan is a CSV with the columns name, master, x, y, orient (the lower-left
corner of the placed outline in um, and a DEF orientation: N, S, FN, FS).
For each lane it prints each step of the search: the Manhattan distance from
the middle of a level's read-data pins (both banks' together for level 9) to
the middle of the next level's address pins, one figure for each bank of the
next level. Pin positions come from the macros' LEF files. It fails if a
level is missing, a master has no LEF, or a macro's pins cannot be read.
"""
import argparse
import csv
import glob
import os
import re
import sys

LEVELS = ["level5", "level6", "level7", "level8", "level9", "level10"]


def read_lef(path):
    text = open(path).read()
    m = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not m or not size:
        raise ValueError(f"{path}: no MACRO or SIZE")
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not any(p.startswith("rd_out") for p in pins) or not any(p.startswith("addr_in") for p in pins):
        raise ValueError(f"{path}: no rd_out or addr_in pins")
    return m.group(1), (float(size.group(1)), float(size.group(2))), pins


def place(point, size, origin, orient):
    x, y = point
    w, h = size
    if orient == "N":
        px, py = x, y
    elif orient == "S":
        px, py = w - x, h - y
    elif orient == "FN":
        px, py = w - x, y
    elif orient == "FS":
        px, py = x, h - y
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return origin[0] + px, origin[1] + py


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    out = []
    for m in re.finditer(r"-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", comps):
        name, master, x, y, orient = m.groups()
        out.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return out


def read_plan(path):
    with open(path) as f:
        lines = [l for l in f if not l.startswith("#")]
    return [(r["name"], r["master"], float(r["x"]), float(r["y"]), r["orient"]) for r in csv.DictReader(lines)]


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--lef-dir", required=True)
    src = ap.add_mutually_exclusive_group(required=True)
    src.add_argument("--def", dest="def_file")
    src.add_argument("--plan")
    a = ap.parse_args()

    lefs = {}
    for path in glob.glob(os.path.join(a.lef_dir, "fakeram*.lef")):
        name, size, pins = read_lef(path)
        lefs[name] = (size, pins)
    macros = read_def(a.def_file) if a.def_file else read_plan(a.plan)
    if not macros:
        print("FAIL: no macros found", file=sys.stderr)
        return 1

    lanes = {}
    for name, master, x, y, orient in macros:
        m = re.search(r"u_lane(\d)\W+u_(level\d+)(?:_bank(\d))?\W+u_macro$", name)
        if not m:
            continue
        if master not in lefs:
            print(f"FAIL: no LEF for {master}", file=sys.stderr)
            return 1
        size, pins = lefs[master]
        rd = [place(p, size, (x, y), orient) for n, p in pins.items() if n.startswith("rd_out")]
        ad = [place(p, size, (x, y), orient) for n, p in pins.items() if n.startswith("addr_in")]
        lanes.setdefault(m.group(1), {}).setdefault(m.group(2), []).append((int(m.group(3) or 0), rd, ad))

    if not lanes:
        print("FAIL: no search macros found", file=sys.stderr)
        return 1
    status = 0
    for lane in sorted(lanes):
        levels = lanes[lane]
        missing = [l for l in LEVELS if l not in levels]
        if missing:
            print(f"FAIL: lane {lane} lacks {', '.join(missing)}", file=sys.stderr)
            status = 1
            continue
        for here, there in zip(LEVELS, LEVELS[1:]):
            source = mean([p for _, rd, _ in levels[here] for p in rd])
            dists = []
            for bank, _, ad in sorted(levels[there]):
                target = mean(ad)
                dists.append(abs(source[0] - target[0]) + abs(source[1] - target[1]))
            print(f"lane {lane} {here} to {there}: " + ", ".join(f"{d:.0f}" for d in dists) + " um")
    return status


if __name__ == "__main__":
    sys.exit(main())
