#!/usr/bin/env python3
"""Hold every net but a few as special wiring, splice routed nets back, compare layouts."""

import argparse
import re
import sys

# Default wire widths by layer in DEF units (1000 per um), from the
# technology LEF. The clock nets' non-default rule has the same widths.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    """Line range of a section's entries, between its header and END line."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    """Entries of a section as (name, text), each from its '- ' line to its ';'."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.lstrip().startswith("- "):
                raise SystemExit(f"unexpected line in section: {line[:80]}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(current)
            result.append((text.split()[1], text))
            current = None
    if current is not None:
        raise SystemExit("section ends inside an entry")
    return result


def special_wiring(name, text):
    """The same wires of a regular net written as a special net."""
    tokens = text.replace(";", " ; ").split()
    if "ROUTED" not in tokens:
        return text
    at = tokens.index("ROUTED")
    if tokens[at - 1] != "+":
        raise SystemExit(f"net {name}: unexpected wiring")
    head = [token for token in tokens[:at - 1]]
    if "NONDEFAULTRULE" in head:
        index = head.index("NONDEFAULTRULE")
        del head[index:index + 2]
        del head[index - 1]
    body = tokens[at + 1:tokens.index(";")]
    statements = []
    current = []
    for token in body:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)

    paths = []
    rects = []
    for statement in statements:
        layer = statement[0]
        rest = [token for token in statement[1:] if token != "TAPER"]
        if layer not in WIDTHS or not rest or rest[0] != "(":
            raise SystemExit(f"net {name}: cannot read statement {' '.join(statement)}")
        width = WIDTHS[layer]
        points = []
        index = 0
        while index < len(rest) and rest[index] == "(":
            close = rest.index(")", index)
            points.append(rest[index + 1:close])
            index = close + 1
        tail = rest[index:]
        if tail and tail[0] == "RECT":
            if len(points) != 1 or len(tail) != 7 or "*" in points[0]:
                raise SystemExit(f"net {name}: cannot read patch {' '.join(statement)}")
            x, y = int(points[0][0]), int(points[0][1])
            dx1, dy1, dx2, dy2 = (int(value) for value in tail[2:6])
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        if len(points) >= 2 and not tail:
            # A regular wire runs half its width past each end unless the
            # point gives its own extension, and a special wire does not.
            text_points = []
            for point in points:
                extension = point[2] if len(point) == 3 else str(width // 2)
                text_points.append(f"( {point[0]} {point[1]} {extension} )")
            paths.append(f"{layer} {width} " + " ".join(text_points))
        elif len(points) == 1 and len(tail) == 1:
            paths.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {tail[0]}")
        else:
            raise SystemExit(f"net {name}: cannot read statement {' '.join(statement)}")

    lines = ["    " + " ".join(head)]
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines.extend("      NEW " + path for path in paths[1:])
    lines.extend("      " + rect for rect in rects)
    lines[-1] += " ;"
    return "\n".join(lines)


def hold(args):
    lines = read_def(args.definition)
    routed = set(args.route)
    special_start, special_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    specials = entries(lines, special_start, special_end)
    nets = entries(lines, net_start, net_end)
    missing = routed - {name for name, _ in nets}
    if missing:
        raise SystemExit(f"nets not found: {' '.join(sorted(missing))}")
    held = [special_wiring(name, text) for name, text in nets if name not in routed]
    kept = [text for name, text in nets if name in routed]
    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    output.extend(text for _, text in specials)
    output.extend(held)
    output.append("END SPECIALNETS")
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[net_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"held {len(held)} nets as special wiring, {len(kept)} left to route")


def splice(args):
    lines = read_def(args.definition)
    routed_lines = read_def(args.routed)
    start, end = section(lines, "NETS")
    routed_start, routed_end = section(routed_lines, "NETS")
    new = dict(entries(routed_lines, routed_start, routed_end))
    names = set(args.nets)
    missing = names - set(new)
    if missing:
        raise SystemExit(f"nets not in the routed layout: {' '.join(sorted(missing))}")
    output = lines[:start + 1]
    replaced = 0
    for name, text in entries(lines, start, end):
        if name in names:
            text = new[name]
            replaced += 1
        output.append(text)
    if replaced != len(names):
        raise SystemExit(f"replaced {replaced} of {len(names)} nets")
    output.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"spliced {replaced} routed nets")


def compare(args):
    before = read_def(args.start)
    after = read_def(args.final)
    status = 0
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if before[slice(*section(before, name))] != after[slice(*section(after, name))]:
            print(f"{name} differ")
            status = 1
    old = dict(entries(before, *section(before, "NETS")))
    new = dict(entries(after, *section(after, "NETS")))
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    expected = set(args.nets)
    print(f"nets changed: {len(changed)} ({' '.join(changed)})")
    unexpected = [name for name in changed if name not in expected]
    if unexpected:
        print(f"nets changed that should not have: {' '.join(unexpected)}")
        status = 1
    if status == 0:
        print("cells, pins and power wiring unchanged; only the listed nets changed")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="make every net but the routed ones special wiring")
    command.add_argument("definition")
    command.add_argument("--route", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="take the given nets from a routed DEF")
    command.add_argument("definition")
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="list what differs between two layouts")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
