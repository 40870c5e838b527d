#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


class Netlist:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise TraceError(f"expected one flat module, found {len(modules)}")
        self.instances = {}
        self.loads = {}
        self.alias = {}
        self.ports = set()
        for statement in re.split(r";\s*\n", text):
            declaration = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if declaration:
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    if declaration.group(2):
                        low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                        self.ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        self.ports.add(name)
                continue
            assignment = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if assignment:
                self.join(net_name(assignment.group(1)), net_name(assignment.group(2)))
                continue
            instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if instance and instance.group(1) not in ("module", "wire", "reg"):
                pins = {
                    pin: net_name(expression)
                    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3))
                    if expression.strip()
                }
                self.instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)

        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    # Nets joined by assign statements
    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def targets(self, net, chain_ports):
        """Scan inputs and scan-out ports reached from a net through repeaters, with their inversion."""
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in chain_ports:
                if self.find(port) == net:
                    found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inverted))
                elif pin == "A" and REPEATER.match(cell) and "Y" in pins:
                    queue.append((self.find(pins["Y"]), inverted ^ bool(INVERTING.match(cell))))
        return found


def trace(netlist, index, scan_outs, on_chain):
    scan_in = f"scan_in[{index}]"
    net = scan_in
    flops = 0
    inversions = 0
    while True:
        targets = netlist.targets(net, scan_outs)
        if not targets:
            raise TraceError(f"chain {index} ends after {flops} flops at net {net}, which reaches no scan input and no scan_out")
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:3])
            raise TraceError(f"chain {index} forks after {flops} flops at net {net} into {names}")
        kind, name, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise TraceError(f"chain {index} from {scan_in} ends at {name}")
            return flops, inversions
        if name in on_chain:
            raise TraceError(f"chain {index} reaches {name} again, which is already on chain {on_chain[name]}")
        on_chain[name] = index
        flops += 1
        cell, pins = netlist.instances[name]
        if "QN" in pins:
            inversions += 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            raise TraceError(f"chain {index} stops at {name}, whose output is open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--table", type=Path, help="chain table for the testbench")
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise TraceError(f"{args.netlist} not found")
        netlist = Netlist(args.netlist.read_text(errors="replace"))
    except TraceError as error:
        print(f"trace_chains: {error}")
        return 1

    chains = sorted(int(match.group(1)) for port in netlist.ports if (match := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    scan_outs = sorted(port for port in netlist.ports if port.startswith("scan_out["))
    if not chains or len(chains) != len(scan_outs):
        print(f"trace_chains: {len(chains)} scan_in and {len(scan_outs)} scan_out ports")
        return 1

    table = []
    errors = []
    on_chain = {}
    for index in chains:
        try:
            flops, inversions = trace(netlist, index, scan_outs, on_chain)
            table.append((index, flops, inversions % 2))
            print(f"  chain {index:>2}: {flops:>5} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        except TraceError as error:
            errors.append(str(error))
            print(f"  {error}")

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on the chains, {len(plain_flops)} flops without scan")
    if off_chain and not errors:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
        print(f"  {errors[-1]}")

    if args.table and not errors:
        args.table.write_text("".join(f"{index} {flops} {parity}\n" for index, flops, parity in table))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
