#!/usr/bin/env python3
"""Check that the seven-layer platform is the installed ASAP7 kit without V7 to Pad."""

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_METAL = 7
NAMES = re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(REMOVED) + r")(?![A-Za-z0-9_])")

# Kit folders that the platform links to
LINKED = ("lib", "gds", "verilog", "drc")

# Not read by the flow
NOT_CARRIED = ("openlane", "README.md")

# Written by the derivation alone
OWN = ("manifest.txt",)


class CheckError(Exception):
    pass


# LEF

def lef_block_end(lines, start, name):
    pattern = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
    for index in range(start + 1, len(lines)):
        if pattern.match(lines[index]):
            return index
    raise CheckError(f"block {name} opened at line {start + 1} has no END")


def strip_lef(lines):
    """Take out the removed layers' LAYER, VIA and VIARULE blocks, shapes and placed vias."""
    kept, taken, removed_vias = [], [], set()
    skipping = False
    index = 0
    while index < len(lines):
        line = lines[index]

        # Top-level blocks
        opener = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", line)
        if opener:
            kind, name = opener.groups()
            end = lef_block_end(lines, index, name)
            block = lines[index:end + 1]
            layers = {name} if kind == "LAYER" else set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
            if layers & set(REMOVED):
                taken.append(f"{kind} {name}")
                if kind == "VIA":
                    removed_vias.add(name)
            else:
                kept.extend(block)
            index = end + 1
            continue

        # Shapes inside pins and obstructions
        shape_layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if shape_layer or re.match(r"^\s*END\b", line):
            skipping = bool(shape_layer) and shape_layer.group(1) in REMOVED
            if skipping:
                taken.append(f"shapes on {shape_layer.group(1)}")
        via = re.match(r"^\s*VIA\b.*\s(\S+)\s*;\s*$", line)
        if via and via.group(1) in removed_vias:
            taken.append(f"via {via.group(1)}")
        elif not skipping:
            kept.append(line)
        index += 1
    return kept, taken


def routing_layers(lines):
    text = "".join(lines)
    blocks = re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)
    return [m.group(1) for m in blocks if re.search(r"^\s*TYPE\s+ROUTING\s*;", m.group(2), re.M)]


def lef_context(lines, index):
    for line in reversed(lines[:index + 1]):
        opener = re.match(r"^\s*(LAYER|VIA|VIARULE|MACRO|SITE)\s+(\S+)[^;]*$", line)
        if opener:
            return f"{opener.group(1)} {opener.group(2)}"
    return "the header"


# OpenRCX rules

def strip_rules(lines):
    """Take out pattern tables above TOP_METAL, and sections left with no table."""
    starts = [i for i, line in enumerate(lines) if line.startswith(("Metal ", "END DensityModel"))]
    if not starts:
        raise CheckError("no pattern table found")
    head = [line for line in lines[:starts[0]] if not line.startswith("LayerCount")]
    chunks = [lines[a:b] for a, b in zip(starts, starts[1:] + [len(lines)])]

    sections, taken = [], []
    for chunk in chunks:
        words = chunk[0].split()
        if words[0] == "END":
            sections.append((chunk, None))
            continue
        numbers = [int(word) for word in words if word.isdigit()]
        if any(number > TOP_METAL for number in numbers):
            taken.append(" ".join(words))
            continue
        if len(numbers) == 1:
            sections.append((chunk, []))
        elif not sections or sections[-1][1] is None:
            raise CheckError(f"table '{' '.join(words)}' stands outside a section")
        else:
            sections[-1][1].append(chunk)

    kept = list(head)
    for header, tables in sections:
        if tables is None:
            kept.extend(header)
        elif tables:
            kept.extend(header)
            for table in tables:
                kept.extend(table)
    return kept, taken


# KLayout

def lyt_numbers(lines):
    numbers = set()
    for item in re.findall(r"'([^']*)'", "".join(lines)):
        name, _, target = item.partition(":")
        if name.strip().split(".")[0] in REMOVED:
            numbers.add(target.strip().split("/")[0])
    return numbers


def strip_lyt(lines):
    kept, taken = [], []
    for line in lines:
        entries = re.match(r"^(\s*<layer-map>layer_map\()(.*)(\).*)$", line, re.S)
        if entries:
            items = re.findall(r"'[^']*'", entries.group(2))
            keep = [item for item in items if item.strip("'").split(":")[0].strip().split(".")[0] not in REMOVED]
            taken.extend(f"layer map {item}" for item in items if item not in keep)
            line = entries.group(1) + ";".join(keep) + entries.group(3)
        elif NAMES.search(line):
            taken.append(line.strip())
            continue
        kept.append(line)
    return kept, taken


def strip_lyp(lines, numbers):
    kept, taken, block = [], [], None
    for line in lines:
        if line.rstrip() == " <properties>":
            block = [line]
            continue
        if block is None:
            kept.append(line)
            continue
        block.append(line)
        if line.rstrip() == " </properties>":
            source = re.search(r"<source>(\d+)/", "".join(block))
            if source and source.group(1) in numbers:
                taken.append(f"layer properties of {source.group(1)}")
            else:
                kept.extend(block)
            block = None
    if block is not None:
        raise CheckError("layer properties left open at the end of the file")
    return kept, taken


# Tcl set-up and other text files

def strip_lines(lines):
    kept = [line for line in lines if not NAMES.search(line)]
    taken = [line.strip() for line in lines if NAMES.search(line)]
    return kept, taken


# Checks

def first_difference(kit_lines, derived_lines):
    for index, (expected, found) in enumerate(zip(kit_lines, derived_lines)):
        if expected != found:
            return index, expected, found
    if len(kit_lines) != len(derived_lines):
        index = min(len(kit_lines), len(derived_lines))
        expected = kit_lines[index] if index < len(kit_lines) else "(end of file)"
        found = derived_lines[index] if index < len(derived_lines) else "(end of file)"
        return index, expected, found
    return None


def names_left(relative, lines):
    faults = []
    for number, line in enumerate(lines, 1):
        found = NAMES.search(line)
        if found:
            faults.append(f"{relative}:{number}: removed layer {found.group(1)} left in: {line.strip()[:80]}")
    return faults


def compare(relative, kit_path, derived_path, numbers):
    kit_lines = kit_path.read_text().splitlines(keepends=True)
    derived_lines = derived_path.read_text().splitlines(keepends=True)
    faults = names_left(relative, derived_lines)

    if relative.endswith(".lef"):
        expected, taken = strip_lef(kit_lines)
    elif relative == "rcx_patterns.rules":
        expected, taken = strip_rules(kit_lines)
        counts = [line.split() for line in derived_lines if line.startswith("LayerCount")]
        if counts != [["LayerCount", str(TOP_METAL)]]:
            faults.append(f"{relative}: LayerCount {' '.join(' '.join(c[1:]) for c in counts) or 'missing'}, expected {TOP_METAL}")
        for number, line in enumerate(derived_lines, 1):
            if line.startswith("Metal ") and any(int(n) > TOP_METAL for n in re.findall(r"\d+", line)):
                faults.append(f"{relative}:{number}: pattern table above M{TOP_METAL} left in: {line.strip()}")

        # Sections that lost all their tables are dropped on both sides
        derived_lines, _ = strip_rules(derived_lines)
    elif relative.endswith(".lyt"):
        expected, taken = strip_lyt(kit_lines)
    elif relative.endswith(".lyp"):
        expected, taken = strip_lyp(kit_lines, numbers)
        for number, line in enumerate(derived_lines, 1):
            source = re.search(r"<source>(\d+)/", line)
            if source and source.group(1) in numbers:
                faults.append(f"{relative}:{number}: layer properties of GDS layer {source.group(1)} left in")
    else:
        expected, taken = strip_lines(kit_lines)

    difference = first_difference(expected, derived_lines)
    if difference:
        index, want, found = difference
        where = lef_context(derived_lines, index) if relative.endswith(".lef") else f"line {index + 1}"
        faults.append(f"{relative}:{index + 1}: differs from the kit in {where}: "
                      f"kit '{want.strip()[:60] or '(blank)'}', derived '{found.strip()[:60] or '(blank)'}'")
    return faults, taken


def check(kit, platform):
    faults, report = [], []
    if not (kit / "lef").is_dir():
        raise CheckError(f"no kit at {kit}")
    if not (platform / "lef").is_dir():
        raise CheckError(f"no derived platform at {platform} (make technology builds it)")

    # Folders linked to the kit
    for name in LINKED:
        path = platform / name
        if not path.exists():
            faults.append(f"{name}: missing")
        elif os.path.realpath(path) != os.path.realpath(kit / name):
            faults.append(f"{name}: is not the kit's own folder ({os.path.realpath(path)})")
    report.append(f"{', '.join(LINKED)}: the kit's own folders")

    # Same files on both sides
    def files_of(root, skipped):
        return {p.relative_to(root).as_posix() for p in root.rglob("*")
                if p.is_file() and p.relative_to(root).parts[0] not in skipped}

    kit_files = files_of(kit, LINKED + NOT_CARRIED)
    derived_files = files_of(platform, LINKED + OWN)
    for relative in sorted(kit_files - derived_files):
        faults.append(f"{relative}: in the kit but not derived")
    for relative in sorted(derived_files - kit_files):
        faults.append(f"{relative}: derived but not in the kit")

    # Technology LEF
    tech = sorted(p for p in derived_files if p.startswith("lef/") and "tech" in p)
    if len(tech) != 1:
        raise CheckError(f"expected one technology LEF, found {tech}")
    layers = routing_layers((platform / tech[0]).read_text().splitlines(keepends=True))
    expected_layers = [f"M{n}" for n in range(1, TOP_METAL + 1)]
    if layers != expected_layers:
        faults.append(f"{tech[0]}: routing layers {' '.join(layers)}, expected {' '.join(expected_layers)}")

    # Every file against the kit
    numbers = lyt_numbers((kit / "KLayout/asap7.lyt").read_text().splitlines(keepends=True))
    unchanged = 0
    for relative in sorted(kit_files & derived_files):
        file_faults, taken = compare(relative, kit / relative, platform / relative, numbers)
        faults.extend(file_faults)
        if taken:
            report.append(f"{relative}: compared with {len(taken)} entries of the removed layers taken out of the kit's")
        else:
            unchanged += 1
    report.append(f"{unchanged} other files compared as they are")
    return faults, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7_7m"))
    args = parser.parse_args()

    try:
        faults, report = check(args.kit, args.platform)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"check_technology: FAIL, can't check: {error}")
        return 1

    for line in report:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"check_technology: FAIL, {len(faults)} fault{'s' * (len(faults) != 1)} in {args.platform}")
        return 1
    print(f"check_technology: PASS, {args.platform} holds no {', '.join(REMOVED)} and equals the kit otherwise")
    return 0


if __name__ == "__main__":
    sys.exit(main())
