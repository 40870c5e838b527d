#!/usr/bin/env python3
"""Hand-off timing models against the routed block, port by port and by port group."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
GROUPS = (
    ("request", "req_"),
    ("response", "rsp_"),
    ("fault", "flt_"),
    ("AHB-Lite", ("ahb_", "hresetn")),
    ("scan", "scan_"),
)
# core_rst_n is bounded by a maximum delay that ignores clock latency, which
# a timing model cannot hold, and it has no budget at the chip.
NOT_COMPARED = {"core_rst_n"}
# Worst slack of each kind, with the port direction it is read at
KINDS = (
    ("input setup", "input", "max"),
    ("input hold", "input", "min"),
    ("output max", "output", "max"),
    ("output min", "output", "min"),
)
PORT_SLACKS = Path(__file__).with_name("port_slacks.tcl")
INSIDE = re.compile(r"\[get_(pins|cells|nets|lib_cells|lib_pins)\b")
REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


class CheckError(Exception):
    pass


def group_of(port):
    if port in NOT_COMPARED:
        return None
    for name, prefix in GROUPS:
        if port.startswith(prefix):
            return name
    raise CheckError(f"port {port} is in no port group")


# Constraints at the block's boundary

def sdc_commands(path):
    """The commands of an SDC file, continuation lines joined."""
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.endswith("\\"):
            pending = line[:-1].rstrip()
            continue
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(line)
    if pending:
        raise CheckError(f"{path} ends inside a continued line")
    return commands


def helper_calls(path):
    """Lines of a hand-off SDC that depend on this machine: a sourced file, a variable, a computed figure or a
    helper procedure. Names in braces, such as register pins with a dollar sign, are left alone."""
    found = []
    for command in sdc_commands(path):
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if re.match(r"(source|proc|set)\s", bare) or "$" in bare or re.search(r"\[\s*(expr|at_mean_arrival|mean_clock_arrival)\b", bare):
            found.append(command)
    return found


def boundary_sdcs(path, work):
    """Two copies of one mode's constraints: for the block, and for the model in its place.

    Both lose the driving cells, as the model was written without them, and
    the reference pins of the port budgets, which lie inside the block and
    only shift every budget of a clock alike. The model's copy also loses
    what names objects inside the block.
    """
    block, model, dropped = [], [], []
    for command in sdc_commands(path):
        if command.startswith("set_driving_cell"):
            continue
        command = REFERENCE.sub("", command)
        block.append(command)
        if command.startswith("current_design") or INSIDE.search(command):
            dropped.append(command)
        else:
            model.append(command)
    if not any(command.startswith("create_clock") for command in block):
        raise CheckError(f"{path} creates no clock")
    if not any(re.match(r"set_(input|output)_delay\b", command) for command in model):
        raise CheckError(f"{path} sets no port delay")
    for command in dropped:
        if re.match(r"set_(input|output)_delay|create_clock|set_clock_uncertainty|set_load|set_case_analysis", command):
            raise CheckError(f"{path}: a port constraint names objects inside the block: {command[:120]}")
    block_path = work / f"{path.stem}_block.sdc"
    model_path = work / f"{path.stem}_model.sdc"
    block_path.write_text("\n".join(block) + "\n")
    model_path.write_text("\n".join(model) + "\n")
    return block_path, model_path


def write_wrapper(netlist, top, path):
    """A top that holds the model as its one instance, with the block's own port names."""
    text = netlist.read_text()
    module = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{netlist} has no module {top}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M)
    if not ports:
        raise CheckError(f"{netlist}: module {top} declares no ports")
    lines = [f"module {top}_model_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    names = set()
    for _, bits, name in ports:
        if bits:
            high, low = sorted(int(value) for value in bits.strip("[]").split(":"))[::-1]
            names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            names.add(name)
    return names


def model_names(path):
    """The library name of a timing model and the cells that it holds."""
    text = path.read_text(errors="replace")
    library = re.search(r'^library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    return (library.group(1) if library else None), cells


# Timing sessions

def run_session(label, libs, netlist, top, spef, sdc, out, threads, read_only=False):
    environment = {
        "LIBS": " ".join(str(lib) for lib in libs),
        "NETLIST": str(netlist),
        "TOP": top,
        "SPEF": str(spef) if spef else "",
        "SDC": str(sdc),
        "OUT": str(out),
    }
    log = out.with_suffix(".log")
    out.unlink(missing_ok=True)
    if read_only:
        environment["OUT"] = ""
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", str(PORT_SLACKS)]
    try:
        with log.open("w") as handle:
            result = subprocess.run(
                command, env={**environment, "PATH": os.environ["PATH"]},
                stdout=handle, stderr=subprocess.STDOUT, timeout=1200,
            )
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{label}: the timer did not finish ({error})")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if read_only:
        errors += [line for line in lines if line.startswith("Warning") and "not found" in line]
        if "constraints read" not in lines:
            errors.append("the constraints were not read to the end")
    if result.returncode != 0 or errors or not (read_only or out.is_file()):
        raise CheckError(f"{label}: the timer failed, see {log}: {errors[0] if errors else f'exit {result.returncode}'}")
    return None if read_only else read_slacks(out)


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}: unreadable line {line!r}")
        name, direction, setup, hold = fields
        slacks[name] = (direction, slack_value(setup), slack_value(hold))
    if not slacks:
        raise CheckError(f"{path} lists no port")
    return slacks


def slack_value(text):
    """Slack in ps, None where the port is not timed."""
    try:
        value = float(text)
    except ValueError:
        if text.strip().upper() in ("INF", "-INF", ""):
            return None
        raise CheckError(f"unreadable slack {text!r}")
    return None if math.isinf(value) or abs(value) >= 1e20 else value


# Comparison

def compare(block, model, tolerance):
    problems = []
    rows = []
    for name in sorted(set(block) ^ set(model)):
        problems.append(f"port {name} is a port of only one of the views")
    common = sorted(name for name in set(block) & set(model) if group_of(name))
    largest = 0.0
    for name in common:
        for index, side in ((1, "setup"), (2, "hold")):
            ours, theirs = block[name][index], model[name][index]
            if (ours is None) != (theirs is None):
                problems.append(
                    f"{name} {side}: the block {'has no path' if ours is None else f'{ours:.2f} ps'}, "
                    f"the model {'has no arc' if theirs is None else f'{theirs:.2f} ps'}"
                )
            elif ours is not None:
                largest = max(largest, abs(ours - theirs))
                if abs(ours - theirs) > tolerance:
                    problems.append(
                        f"{name} {side}: the model's slack {theirs:.2f} ps differs from the block's {ours:.2f} ps "
                        f"by {theirs - ours:+.2f} ps"
                    )
    for group, _ in GROUPS:
        for kind, direction, side in KINDS:
            index = 1 if side == "max" else 2
            ports = [name for name in common if group_of(name) == group and block[name][0] == direction]
            if not ports:
                continue
            worst = []
            for view in (block, model):
                values = [(view[name][index], name) for name in ports if view[name][index] is not None]
                worst.append(min(values) if values else None)
            if worst[0] is None and worst[1] is None:
                rows.append((group, kind, len(ports), None, None, None, "not timed"))
                problems.append(f"{group} {kind}: no port of the group is timed in either view")
                continue
            if worst[0] is None or worst[1] is None:
                rows.append((group, kind, len(ports), None, None, None, "timed in one view only"))
                problems.append(f"{group} {kind}: timed in one view only")
                continue
            difference = worst[1][0] - worst[0][0]
            rows.append((group, kind, len(ports), worst[0][0], worst[1][0], difference, worst[0][1]))
            if abs(difference) > tolerance:
                problems.append(
                    f"{group} {kind}: the model's worst slack {worst[1][0]:.2f} ps differs from the block's "
                    f"{worst[0][0]:.2f} ps by {difference:+.2f} ps (tolerance {tolerance} ps)"
                )
    return rows, problems, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("--top", default="vieques_iommu", help="the block's module name, which names its views")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="the corner's cell and macro Liberty files, separated by blanks")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each timer")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    libs = {corner: files.split() for corner, files in args.libs}
    netlist = args.handoff / f"{args.top}.v"
    failed = False
    try:
        missing = [corner for corner in CORNERS if not libs.get(corner)]
        if missing:
            raise CheckError(f"no libraries given for {', '.join(missing)}")
        needed = [netlist] + [args.handoff / f"{args.top}_{corner}.spef" for corner in CORNERS]
        needed += [args.handoff / f"{args.top}_{mode}.sdc" for mode in MODES]
        needed += [args.handoff / f"{args.top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
        needed += [Path(lib) for corner in CORNERS for lib in libs[corner]]
        absent = [str(path) for path in needed if not path.is_file()]
        if absent:
            raise CheckError(f"missing {', '.join(absent[:4])}{' ...' if len(absent) > 4 else ''}")
        for mode in MODES:
            for corner in CORNERS:
                view = f"{mode}_{corner}"
                library, cells = model_names(args.handoff / f"{args.top}_{view}.lib")
                if library != f"{args.top}_{view}" or cells != [args.top]:
                    raise CheckError(
                        f"{args.top}_{view}.lib is library {library} with cells {', '.join(cells) or 'none'}, "
                        f"not library {args.top}_{view} with the one cell {args.top}")
        wrapper = args.work / "model_top.v"
        ports = write_wrapper(netlist, args.top, wrapper)
        for mode in MODES:
            computed = helper_calls(args.handoff / f"{args.top}_{mode}.sdc")
            if computed:
                raise CheckError(f"{args.top}_{mode}.sdc does not hold every figure in place: {computed[0][:120]}")
        sdcs = {mode: boundary_sdcs(args.handoff / f"{args.top}_{mode}.sdc", args.work) for mode in MODES}
    except CheckError as error:
        print(f"check_timing_model: {error}")
        print("FAIL")
        return 1

    # Every session at once, as far as the jobs allow
    sessions = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # Each mode's constraints as the chip reads them, on the netlist alone
        for mode in MODES:
            sessions[mode, "read"] = pool.submit(
                run_session, f"{mode} constraints", libs["slow"], netlist, args.top, None,
                args.handoff / f"{args.top}_{mode}.sdc", args.work / f"{mode}_read.tsv", 1, True)
        for mode in MODES:
            for corner in CORNERS:
                block_sdc, model_sdc = sdcs[mode]
                view = f"{mode}_{corner}"
                sessions[view, "block"] = pool.submit(
                    run_session, f"{view} block", libs[corner], netlist, args.top,
                    args.handoff / f"{args.top}_{corner}.spef", block_sdc, args.work / f"{view}_block.tsv", args.threads)
                sessions[view, "model"] = pool.submit(
                    run_session, f"{view} model", [args.handoff / f"{args.top}_{view}.lib"], wrapper, f"{args.top}_model_top",
                    None, model_sdc, args.work / f"{view}_model.tsv", 1)
    results = {}
    for key, future in sessions.items():
        try:
            results[key] = future.result()
        except CheckError as error:
            print(f"check_timing_model: {error}")
            failed = True
    if failed:
        print("FAIL")
        return 1

    print(f"Worst slack in ps of each port group, routed block (netlist and parasitics) against model, tolerance {args.tolerance} ps")
    for mode in MODES:
        for corner in CORNERS:
            view = f"{mode}_{corner}"
            block, model = results[view, "block"], results[view, "model"]
            unknown = sorted(set(block) - ports)
            if unknown:
                print(f"check_timing_model: {view}: the timer lists ports that the netlist does not declare: {unknown[:3]}")
                failed = True
            try:
                rows, problems, largest = compare(block, model, args.tolerance)
            except CheckError as error:
                rows, problems, largest = [], [str(error)], 0.0
            print(f"\n{mode} at the {corner} corner ({args.handoff / f'{args.top}_{view}.lib'})")
            print(f"  {'group':<9} {'kind':<13} {'ports':>5} {'block':>10} {'model':>10} {'diff':>7}  worst port")
            for group, kind, count, ours, theirs, difference, note in rows:
                if ours is None:
                    print(f"  {group:<9} {kind:<13} {count:>5} {'-':>10} {'-':>10} {'-':>7}  {note}")
                else:
                    print(f"  {group:<9} {kind:<13} {count:>5} {ours:>10.2f} {theirs:>10.2f} {difference:>+7.2f}  {note}")
            print(f"  largest difference at any one port: {largest:.2f} ps")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
            failed = failed or bool(problems)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
