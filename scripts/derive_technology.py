#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# M8 and M9 are dropped with their cuts. V9 and Pad stand on M9, so they go
# too: left in, the LEF would stack V9 straight onto M7.
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_LAYER = "M7"

# Not read by this flow
SKIPPED = ("openlane", "README.md")

# Read unchanged from the kit. The DRC deck must stay the kit's own.
LINKED = ("lib", "gds", "verilog", "drc")


class DerivationError(Exception):
    pass


def word_pattern(names):
    return re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_])")


# LEF

def lef_layers_of(block):
    return re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M)


def filter_lef_blocks(lines, removed):
    """Drop top-level LAYER, VIA and VIARULE blocks that use a removed layer."""
    kept, dropped = [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?!.*;)", line)
        if not start:
            kept.append(line)
            index += 1
            continue
        kind, name = start.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise DerivationError(f"{kind} {name} has no END")
        block = lines[index:end + 1]
        uses = [name] if kind == "LAYER" else lef_layers_of(block)
        if set(uses) & set(removed):
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    return kept, dropped


def filter_lef_geometry(lines, removed, removed_vias):
    """Drop pin and obstruction shapes on removed layers, and placed removed vias."""
    kept, dropped = [], []
    skipping = None
    macro = None
    for line in lines:
        opened = re.match(r"^\s*MACRO\s+(\S+)", line)
        if opened:
            macro = opened.group(1)
        layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if layer or re.match(r"^\s*END\b", line):
            skipping = None
        if layer and layer.group(1) in removed:
            skipping = layer.group(1)
            dropped.append(f"{macro}: shapes on {skipping}")
            continue
        via = re.match(r"^\s*VIA\s+.*?(\S+)\s*;", line)
        if via and via.group(1) in removed_vias:
            dropped.append(f"{macro}: via {via.group(1)}")
            continue
        if skipping is None:
            kept.append(line)
    return kept, dropped


def routing_layers(tech_lines):
    text = "".join(tech_lines)
    names = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            names.append(match.group(1))
    return names


# OpenRCX rules

def filter_rcx_rules(text, keep_count):
    """Keep the pattern tables of the first keep_count metals, and only their neighbours below that."""
    lines = text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.startswith(("Metal ", "END DensityModel"))]
    head = lines[:starts[0]]
    chunks = [lines[a:b] for a, b in zip(starts, starts[1:] + [len(lines)])]
    dropped = []

    def neighbours(header):
        numbers = [int(n) for n in re.findall(r"\d+", header)]
        return numbers[0], numbers[1:]

    sections = []
    for chunk in chunks:
        header = chunk[0].strip()
        if header.startswith("END DensityModel"):
            sections.append([chunk, []])
            continue
        metal, others = neighbours(header)
        is_section = re.fullmatch(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", header)
        if metal > keep_count:
            if is_section:
                dropped.append(header)
            continue
        if is_section:
            sections.append([chunk, []])
        elif any(other > keep_count for other in others):
            dropped.append(header)
        else:
            sections[-1][1].append(chunk)

    out = []
    for line in head:
        if line.startswith("LayerCount"):
            line = f"LayerCount {keep_count}\n"
        out.append(line)
    for chunk, entries in sections:
        header = chunk[0].strip()
        if not entries and header.endswith("OVERUNDER"):
            continue
        if not entries and not header.startswith("END") and len(chunk) > 1 and chunk[1].startswith("WIDTH Table"):
            chunk = [chunk[0], "WIDTH Table 0 entries: \n"] + chunk[2:]
        out.extend(chunk)
        for entry in entries:
            out.extend(entry)
    return "".join(out), dropped


# KLayout

def filter_layer_map(text, removed):
    dropped = []

    def rewrite(match):
        items = re.findall(r"'([^']*)'", match.group(1))
        kept = []
        for item in items:
            name = item.split(":")[0].strip().split(".")[0]
            if name in removed:
                dropped.append(item.split(":")[0].strip())
            else:
                kept.append(f"'{item}'")
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", rewrite, text)
    return text, [f"layer map {name}" for name in dropped]


def filter_lyt(text, removed):
    text, dropped = filter_layer_map(text, removed)
    names = word_pattern(removed)
    lines = []
    for line in text.splitlines(keepends=True):
        entry = re.match(r"^\s*<(connection|symbols)>(.*)</\1>", line)
        if entry and names.search(entry.group(2)):
            dropped.append(f"{entry.group(1)} {entry.group(2)}")
            continue
        lines.append(line)
    return "".join(lines), dropped


def gds_numbers(lyt_text, removed):
    numbers = set()
    for item in re.findall(r"'([^']*)'", lyt_text):
        name, _, target = item.partition(":")
        if name.strip().split(".")[0] in removed:
            numbers.add(int(target.strip().split("/")[0]))
    return numbers


def filter_lyp(text, numbers):
    dropped = []

    def keep(match):
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", match.group(0))
        if source and int(source.group(1)) in numbers:
            name = re.search(r"<name>([^<]*)</name>", match.group(0))
            dropped.append(" ".join(name.group(1).split()))
            return ""
        return match.group(0)

    text = re.sub(r"^ <properties>\n.*?^ </properties>\n", keep, text, flags=re.M | re.S)
    return text, dropped


# Tcl set-up

def filter_tcl_lines(text, removed):
    names = word_pattern(removed)
    kept, dropped = [], []
    for line in text.splitlines(keepends=True):
        if names.search(line) and not line.lstrip().startswith("#"):
            dropped.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), dropped


# Checks

def check_outputs(files, removed, gds_layers, kit):
    names = word_pattern(removed)
    faults = []
    for path, content in sorted(files.items()):
        if isinstance(content, tuple):
            continue
        text = content.decode("utf-8", errors="replace")
        for number, line in enumerate(text.splitlines(), 1):
            if names.search(line) or (path.endswith(".rules") and re.match(r"^Metal (8|9|1\d)\b", line)):
                faults.append(f"{path}:{number}: {line.strip()}")
                break
    tech = [p for p in files if p.startswith("lef/") and "tech" in p]
    if len(tech) != 1:
        faults.append(f"expected one technology LEF, found {tech}")
    else:
        layers = routing_layers(files[tech[0]].decode().splitlines(keepends=True))
        if not layers or layers[-1] != TOP_LAYER:
            faults.append(f"{tech[0]}: routing layers {layers}, expected to end at {TOP_LAYER}")
    rules = files.get("rcx_patterns.rules", b"").decode()
    if not re.search(r"^LayerCount 7$", rules, re.M):
        faults.append("rcx_patterns.rules: LayerCount is not 7")
    try:
        import klayout.db as kdb
    except ImportError as error:
        faults.append(f"can't read the kit's GDS to check its layers: {error}")
        kdb = None
    if kdb:
        for gds in sorted((kit / "gds").glob("*.gds")):
            layout = kdb.Layout()
            layout.read(str(gds))
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer in gds_layers and any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                    faults.append(f"{gds.name}: shapes on GDS layer {info.layer}/{info.datatype}")
    if faults:
        raise DerivationError("removed layers are still present:\n  " + "\n  ".join(faults))


# Writing

def sha256(data):
    return hashlib.sha256(data).hexdigest()


def sync(out, files):
    """Write only what changed, so the flow's timestamps follow the content."""
    out.mkdir(parents=True, exist_ok=True)
    wanted = set(files)
    for path in sorted(out.rglob("*"), reverse=True):
        relative = path.relative_to(out).as_posix()
        if relative in wanted or any(w.startswith(relative + "/") for w in wanted):
            continue
        if path.is_symlink() or path.is_file():
            path.unlink()
        elif path.is_dir():
            shutil.rmtree(path)
    for relative, content in sorted(files.items()):
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if isinstance(content, tuple):
            link = content[1]
            if target.is_symlink() and os.readlink(target) == link:
                continue
            if target.is_symlink() or target.exists():
                shutil.rmtree(target) if target.is_dir() and not target.is_symlink() else target.unlink()
            target.symlink_to(link)
            continue
        if target.is_file() and not target.is_symlink() and target.read_bytes() == content:
            continue
        if target.is_symlink():
            target.unlink()
        temporary = target.with_name(target.name + ".tmp")
        temporary.write_bytes(content)
        temporary.replace(target)


def removals(entries):
    return [f"removed {entry}" for entry in entries]


def derive(kit, removed):
    files, notes = {}, {}

    tech_path = next((kit / "lef").glob("*tech*.lef"))
    tech_lines = tech_path.read_text().splitlines(keepends=True)
    kept, dropped = filter_lef_blocks(tech_lines, removed)
    removed_vias = {entry.split()[1] for entry in dropped if entry.startswith("VIA")}
    files[f"lef/{tech_path.name}"] = "".join(kept).encode()
    notes[f"lef/{tech_path.name}"] = removals(dropped)

    for lef in sorted((kit / "lef").glob("*.lef")):
        if lef == tech_path:
            continue
        lines = lef.read_text().splitlines(keepends=True)
        lines, dropped = filter_lef_blocks(lines, removed)
        lines, shapes = filter_lef_geometry(lines, removed, removed_vias)
        files[f"lef/{lef.name}"] = "".join(lines).encode()
        notes[f"lef/{lef.name}"] = removals(dropped + shapes)

    layers = routing_layers(tech_lines)
    keep_count = layers.index(TOP_LAYER) + 1
    text, dropped = filter_rcx_rules((kit / "rcx_patterns.rules").read_text(), keep_count)
    files["rcx_patterns.rules"] = text.encode()
    notes["rcx_patterns.rules"] = [f"LayerCount {len(layers)} set to {keep_count}"] + removals(dropped)

    lyt_text = (kit / "KLayout/asap7.lyt").read_text()
    numbers = gds_numbers(lyt_text, removed)
    text, dropped = filter_lyt(lyt_text, removed)
    files["KLayout/asap7.lyt"] = text.encode()
    notes["KLayout/asap7.lyt"] = removals(dropped)
    text, dropped = filter_lyp((kit / "KLayout/asap7.lyp").read_text(), numbers)
    files["KLayout/asap7.lyp"] = text.encode()
    notes["KLayout/asap7.lyp"] = removals(dropped)

    for name in ("setRC.tcl", "openRoad/make_tracks.tcl"):
        text, dropped = filter_tcl_lines((kit / name).read_text(), removed)
        files[name] = text.encode()
        notes[name] = removals(dropped)

    for path in sorted(kit.rglob("*")):
        relative = path.relative_to(kit).as_posix()
        top = relative.split("/")[0]
        if top in SKIPPED or path.is_dir() or relative in files:
            continue
        if top in LINKED:
            files[top] = ("link", str(kit / top))
            continue
        files[relative] = path.read_bytes()
        notes[relative] = []

    return files, notes, numbers, sorted(removed_vias)


def manifest(kit, files, notes):
    lines = [f"kit {kit}", f"removed layers {' '.join(REMOVED_LAYERS)}", ""]
    for relative, content in sorted(files.items()):
        if isinstance(content, tuple):
            lines.append(f"{relative}: linked to the kit, unchanged")
            continue
        dropped = notes.get(relative, [])
        state = "derived" if dropped else "copied unchanged"
        lines.append(f"{relative}: {state}, sha256 {sha256(content)}")
        lines.extend(f"  {entry}" for entry in dropped)
    for name in SKIPPED:
        lines.append(f"{name}: not carried over, the flow does not read it")
    return ("\n".join(lines) + "\n").encode()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7_7m"))
    args = parser.parse_args()
    kit = args.kit.resolve()

    try:
        files, notes, numbers, vias = derive(kit, REMOVED_LAYERS)
        check_outputs(files, REMOVED_LAYERS + tuple(vias), numbers, kit)
    except (DerivationError, OSError, StopIteration, ValueError) as error:
        print(f"derive_technology: {error}", file=sys.stderr)
        return 1

    files["manifest.txt"] = manifest(kit, files, notes)
    sync(args.out, files)
    print(f"derive_technology: {args.out} written from {kit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
