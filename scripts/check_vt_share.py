#!/usr/bin/env python3
"""Threshold flavours of the standard cells in a netlist or DEF, against the SLVT limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ASAP7_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells, counted apart from the logic
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


class CheckError(Exception):
    pass


# DEF

def def_masters(text):
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise CheckError("no COMPONENTS section")
    return Counter(match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M))


# Verilog

def verilog_masters(text, top):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        instances = Counter()
        for statement in re.split(r";", match.group(2)):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\))?\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", statement, re.S)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                instances[found.group(1).lstrip("\\")] += 1
        modules[name] = instances
    if not modules:
        raise CheckError("no module found")
    if top is None:
        instantiated = {master for instances in modules.values() for master in instances}
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise CheckError(f"cannot tell the top module among {', '.join(roots)}: give --top")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"module {top} not found")

    # Hierarchical netlists are counted per placed instance
    def flatten(name, seen):
        if name in seen:
            raise CheckError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, seen | {name}).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return flatten(top, frozenset())


# Count

def classify(masters):
    logic = Counter()
    physical = {kind: Counter() for kind, _ in PHYSICAL}
    macros = Counter()
    for master, count in masters.items():
        cell = ASAP7_CELL.match(master)
        if not cell:
            macros[master] += count
            continue
        kind = next((kind for kind, pattern in PHYSICAL if pattern.match(cell.group(1))), None)
        if kind:
            physical[kind][cell.group(2)] += count
        else:
            logic[cell.group(2)] += count
    return logic, physical, macros


def flavour_line(label, counts):
    parts = "  ".join(f"{FLAVOUR_NAMES[flavour]} {counts[flavour]:>7}" for flavour in FLAVOURS if flavour != "SRAM" or counts[flavour])
    return f"  {label:<14} {sum(counts.values()):>7}   {parts}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    args = parser.parse_args()

    try:
        if not args.design.is_file():
            raise CheckError("file not found")
        text = args.design.read_text(errors="replace")
        is_def = args.design.suffix.lower() == ".def" or re.search(r"^COMPONENTS\s+\d+", text, re.M)
        masters = def_masters(text) if is_def else verilog_masters(text, args.top)
    except CheckError as error:
        print(f"check_vt_share: {args.design}: {error}")
        print("FAIL")
        return 1

    logic, physical, macros = classify(masters)
    cells = sum(logic.values())
    print(f"{args.design}: {sum(masters.values())} instances")
    print(flavour_line("logic cells", logic))
    for kind, counts in physical.items():
        print(flavour_line(kind, counts))
    print(f"  {'macros':<14} {sum(macros.values()):>7}   " + "  ".join(f"{name} {count}" for name, count in sorted(macros.items())))

    # Taps, fill and decap carry no logic, so the share counts logic cells only.
    if cells == 0:
        print("check_vt_share: no ASAP7 logic cell found")
        print("FAIL")
        return 1
    share = 100.0 * logic["SL"] / cells
    print(f"SLVT share {share:.2f}% of {cells} logic cells (limit {args.limit:g}%)")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
