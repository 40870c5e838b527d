#!/usr/bin/env python3
"""Functional ECO: the changed registers' fan-in cones as database edits.

Compares the synthesized netlists before and after an RTL patch, finds every
register, clock gate, macro input and output port whose fan-in differs, and
writes a Tcl file of odb edits that builds those cones in the routed database
from the new netlist. A net is taken over from the database wherever the
database already computes the same function in the same structure (register
and macro outputs, ports, and gates of equal kind on equal inputs, seen
through buffers and sizes), so only the gates that the patch needs are new.
"""

import argparse
import ast
import collections
import gzip
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SIZE = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?)_ASAP7_75t_(?:L|R|SL)$")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI", "FA", "HA"}
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


def read_directions(lef_files):
    """Pin directions of every LEF macro, bus bits expanded by name."""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},.;:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token


class Netlist:
    """A flat gate-level netlist: cells with their pin-to-net map, and ports."""

    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.assigns = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        self.widths = {}
        self._parse(list(tokens_of(text)), directions)
        self._connect(directions)

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, tokens, directions):
        position = 0
        end = len(tokens)
        while position < end and tokens[position] != "module":
            position += 1
        while position < end and tokens[position] != ";":
            position += 1
        position += 1
        while position < end:
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                position = self._declaration(tokens, position)
            elif word == "assign":
                left, position = self._expression(tokens, position + 1)
                position += 1
                right, position = self._expression(tokens, position)
                for target, driver in zip(left, right):
                    self.assigns[target] = driver
                position += 1
            else:
                master = word
                name = self._name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = self._name(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = self._expression(tokens, position)
                    position += 1
                    pins[pin] = bits
                position += 2
                self.cells[name] = (master, pins)

    def _declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        high = low = None
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            low = int(tokens[position + 3])
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = self._name(tokens[position])
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
                if high is not None:
                    self.widths[name] = (high, low)
            position += 1
        return position + 1

    def _expression(self, tokens, position):
        """Bits of one connection, most significant first."""
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self._expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        token = tokens[position]
        if "'" in token:
            width, value = token.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], position + 1
        name = self._name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            index = int(tokens[position + 1])
            return ["%s[%d]" % (name, index)], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
        return [name], position

    def _connect(self, directions):
        """Driver and loads of each net, with bus pins split into bits."""
        self.driver = {}
        self.driven = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        for name, (master, pins) in self.cells.items():
            pin_dirs = directions.get(master, {})
            inputs = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in pin_dirs:
                    keys = [(pin, bits[0])]
                else:
                    keys = [("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
                for key, net in keys:
                    direction = pin_dirs.get(key, pin_dirs.get(pin))
                    if direction is None:
                        raise SystemExit("no direction for %s/%s of %s" % (name, key, master))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, key)
                        self.driven.setdefault(name, []).append((net, (name, key)))
                    else:
                        inputs[key] = net
                        self.loads[net].append((name, key))
            self.inputs[name] = inputs
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))

    def outputs_of(self, name):
        return self.driven.get(name, [])

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q", text) or "CLK" in text:
                        continue
                    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Signatures:
    """Values of every net on one set of input vectors.

    Registers, macros, clock gates and ports are the inputs: each gets the
    same pseudo-random vectors in every netlist, drawn from its name, with
    blocks of vectors biased towards 0 and towards 1 so that wide compares
    and decodes are exercised. Gates are evaluated from their Liberty
    functions, and buffers pass their input on. Equal values are no proof
    (two nets that differ only on one register address agree on nearly
    every vector), so they only propose a match for the prover.
    """

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1
    BLOCKS = [(1024, 0.5), (512, 0.25), (512, 0.75), (512, 1 / 16), (512, 15 / 16), (512, 1 / 64), (512, 63 / 64)]

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.code = {}

    @classmethod
    def source_value(cls, name):
        import hashlib
        import random
        generator = random.Random(hashlib.sha256(name.encode()).digest())
        value = 0
        position = 0
        for count, chance in cls.BLOCKS:
            for bit in range(count):
                if generator.random() < chance:
                    value |= 1 << (position + bit)
            position += count
        return value

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [source for source in self._sources(current) if source not in self.memo]
            if pending:
                if current in expanding:
                    raise SystemExit("combinational loop through %s" % current)
                expanding.add(current)
                stack.extend(pending)
                continue
            expanding.discard(current)
            self.memo[current] = self._compute(current)
            stack.pop()
        return self.memo[net]

    def _is_source(self, cell):
        master = self.netlist.cells[cell][0]
        return self.netlist.is_register(cell) or CLOCK_GATE.match(master) or master.startswith("fakeram")

    def _sources(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return []
        if net in netlist.assigns:
            return [netlist.assigns[net]]
        if net not in netlist.driver:
            return []
        cell, _ = netlist.driver[net]
        if self._is_source(cell):
            return []
        return list(netlist.inputs[cell].values())

    def _compute(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return self.MASK if net[3] == "1" else 0
        if net in netlist.assigns:
            return self.memo[netlist.assigns[net]]
        if net not in netlist.driver:
            return self.source_value("port " + net)
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if self._is_source(cell):
            return self.source_value("%s %s" % (cell, pin))
        key = (master, pin)
        if key not in self.code:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit("no function for %s/%s" % (master, pin))
            self.code[key] = compile(text.strip(), master, "eval")
        values = {name: self.memo[source] for name, source in netlist.inputs[cell].items()}
        return eval(self.code[key], {}, values) & self.MASK


class Prover:
    """Proves two nets equal with an SMT solver, over the sources they share.

    Random values only propose a match. Each net that the ECO takes over from
    the database, and each register of the patched scope that it leaves
    alone, is proved equal to the patched netlist's net on the cones of both
    back to registers, macros and ports.
    """

    def __init__(self, left, right, functions):
        self.sides = {"a": left, "d": right}
        self.functions = functions
        self.expressions = {}
        self.calls = 0

    def _expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            tree = ast.parse(self.functions[master][pin].strip(), mode="eval").body
            self.expressions[key] = tree
        return self.expressions[key]

    @staticmethod
    def _smt(node, names):
        if isinstance(node, ast.Name):
            return names[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return "(not %s)" % Prover._smt(node.operand, names)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return "(%s %s %s)" % (operator, Prover._smt(node.left, names), Prover._smt(node.right, names))
        raise SystemExit("unexpected term in a Liberty function: %s" % ast.dump(node))

    def _cone(self, side, net, lines, declared, sources):
        netlist = self.sides[side]
        signatures = Signatures(netlist, self.functions)
        # sources ahead of the nets that read them
        order = []
        done = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded:
                done.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            for source in signatures._sources(current):
                if source not in done:
                    stack.append((source, False))
        names = {}
        for current in order:
            names[current] = "%s_%d" % (side, len(names))
        for current in order:
            name = names[current]
            if current.startswith("1'b"):
                lines.append("(define-fun %s () Bool %s)" % (name, "true" if current[3] == "1" else "false"))
                continue
            if current in netlist.assigns:
                lines.append("(define-fun %s () Bool %s)" % (name, names[netlist.assigns[current]]))
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                key = "port " + current
            elif signatures._is_source(driver[0]):
                key = "%s %s" % driver
            else:
                key = None
            if key is not None:
                if key not in sources:
                    sources[key] = "s_%d" % len(sources)
                    declared.append("(declare-const %s Bool)" % sources[key])
                lines.append("(define-fun %s () Bool %s)" % (name, sources[key]))
                continue
            cell, pin = driver
            master = netlist.cells[cell][0]
            inputs = netlist.inputs[cell]
            if TRANSPARENT.match(master) and len(inputs) == 1:
                lines.append("(define-fun %s () Bool %s)" % (name, names[next(iter(inputs.values()))]))
                continue
            pins = {pin_name: names[source] for pin_name, source in inputs.items()}
            lines.append("(define-fun %s () Bool %s)" % (name, self._smt(self._expression(master, pin), pins)))
        return names[net]

    def equal(self, left_net, right_net):
        lines = []
        declared = []
        sources = {}
        left = self._cone("a", left_net, lines, declared, sources)
        right = self._cone("d", right_net, lines, declared, sources)
        text = "\n".join(declared + lines + ["(assert (not (= %s %s)))" % (left, right), "(check-sat)"]) + "\n"
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-smt2", "-T:60"], input=text, capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            raise SystemExit("the solver gave no verdict on %s against %s: %s %s" % (left_net, right_net, verdict, result.stderr))
        return verdict == "unsat"


def sinks_of(netlist):
    """Every register data pin, clock-gate enable, macro input and output port."""
    sinks = {}
    for name, (master, _) in netlist.cells.items():
        for pin, net in netlist.inputs[name].items():
            if netlist.is_register(name) and pin == "D":
                sinks[(name, pin)] = net
            elif CLOCK_GATE.match(master) and pin in ("ENA", "SE"):
                sinks[(name, pin)] = net
            elif master.startswith("fakeram") and pin != "clk":
                sinks[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind != "output":
            continue
        if port in netlist.widths:
            high, low = netlist.widths[port]
            bits = ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [port]
        for bit in bits:
            sinks[("port", bit)] = bit
    return sinks


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--scope", required=True, help="instance prefix of the patched module, whose registers are all proved")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    before = Netlist(args.before, directions)
    after = Netlist(args.after, directions)
    database = Netlist(args.database, directions)
    hash_before = Signatures(before, functions)
    hash_after = Signatures(after, functions)
    hash_database = Signatures(database, functions)

    # Changed sinks
    sinks_before = sinks_of(before)
    sinks_after = sinks_of(after)
    # A sink has changed when its values differ, or when it reads a new
    # register, since the vectors can miss a difference that needs a rare
    # input such as one register address.
    new_registers = sorted(name for name in after.cells if after.is_register(name) and name not in before.cells)
    tainted = set()
    queue = [net for net, (cell, _) in after.driver.items() if cell in new_registers]
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, _ in after.loads.get(net, []):
            if cell == "assign" or hash_after._is_source(cell):
                continue
            queue.extend(output for output, (driver, _) in after.outputs_of(cell))

    def reads_new_register(net):
        return net in tainted

    prover = Prover(after, database, functions)
    sinks_database = sinks_of(database)
    changed = []
    for sink, net in sorted(sinks_after.items()):
        if sink not in sinks_before:
            changed.append(sink)
        elif hash_after.net(net) != hash_before.net(sinks_before[sink]):
            changed.append(sink)
        elif reads_new_register(net):
            changed.append(sink)
        elif sink[0].startswith(args.scope) and not prover.equal(net, sinks_database[sink]):
            changed.append(sink)
    removed = sorted(set(sinks_before) - set(sinks_after))
    gone_registers = sorted(name for name in before.cells if before.is_register(name) and name not in after.cells)
    for sink in changed:
        if sink[0] == "port" or after.cells[sink[0]][0].startswith("fakeram") or CLOCK_GATE.match(after.cells[sink[0]][0]):
            raise SystemExit("a change reaches %s/%s, which this ECO does not handle" % sink)
    if gone_registers:
        raise SystemExit("registers removed by the patch: %s" % ", ".join(gone_registers))

    # Nets that the database already has, by signature. A net driven by a
    # gate comes before one behind a buffer, and a port's own buffer before
    # the port.
    available = {}
    for net in list(database.driver) + [bit for bit in database.loads if bit not in database.driver]:
        signature = hash_database.net(net)
        driver = database.driver.get(net)
        if driver is None:
            rank = 2
        elif TRANSPARENT.match(database.cells[driver[0]][0]):
            source = next(iter(database.inputs[driver[0]].values()))
            rank = 1 if source not in database.driver else 3
        else:
            rank = 0
        available.setdefault(signature, []).append((rank, net))
    for candidates in available.values():
        candidates.sort()

    # Cones
    new_cells = []
    new_nets = {}
    reused = {}
    seen = set()

    def take(net):
        """The database net for a net of the new netlist, building gates as needed."""
        if net in new_nets:
            return ("new", new_nets[net])
        signature = hash_after.net(net)
        driver = after.driver.get(net)
        new_register = driver is not None and driver[0] in new_registers
        if not new_register and net not in tainted:
            for _, candidate in available.get(signature, [])[:4]:
                if prover.equal(net, candidate):
                    reused[net] = candidate
                    return ("old", candidate)
        if driver is None:
            raise SystemExit("net %s of the new netlist has no driver and no match" % net)
        cell, pin = driver
        new_nets[net] = "%snet_%d" % (args.prefix, len(new_nets) + 1)
        if cell not in seen:
            seen.add(cell)
            master, _ = after.cells[cell]
            if after.is_register(cell):
                new_cells.append((cell, master, cell))
            else:
                new_cells.append((cell, master, "%scell_%d" % (args.prefix, len(new_cells) + 1)))
            for input_pin, source in after.inputs[cell].items():
                if after.is_register(cell) and input_pin == "CLK":
                    continue
                take(source)
        return ("new", new_nets[net])

    rewired = []
    for sink in changed:
        kind, net = take(sinks_after[sink])
        cell, pin = sink
        if cell in new_registers:
            continue
        if kind == "old" and database.inputs[cell].get(pin) == net:
            continue
        rewired.append(sink)
    for register in new_registers:
        if register not in seen:
            seen.add(register)
            new_cells.append((register, after.cells[register][0], register))
            take(after.inputs[register]["D"])

    names = {cell: name for cell, _, name in new_cells}

    def odb_net(net):
        if net in new_nets:
            return "$eco_net(%s)" % new_nets[net]
        return "[$block findNet {%s}]" % odb_name(reused[net])

    lines = [
        "# Generated by scripts/eco_cones.py from the synthesized netlists before and",
        "# after the patch and the netlist of the routed database. Do not edit.",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set eco_new_cells {}",
        "set eco_touched_nets {}",
        "set eco_register_sinks {}",
    ]
    lines.append("")
    lines.append("# New nets")
    for net, name in sorted(new_nets.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        lines.append("set eco_net(%s) [odb::dbNet_create $block {%s}]" % (name, name))
        lines.append("lappend eco_touched_nets $eco_net(%s)" % name)
    lines.append("")
    lines.append("# New cells")
    for cell, master, name in new_cells:
        if after.is_register(cell):
            match = re.match(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
            if not match:
                raise SystemExit("new register %s is a %s, which has no scan twin here" % (cell, master))
            master = "SDF%sx%s_%s" % match.groups()
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]" % (master, odb_name(name)))
        lines.append("lappend eco_new_cells $inst")
        for pin, net in after.inputs[cell].items():
            if after.is_register(cell) and pin == "CLK":
                continue
            lines.append("[$inst findITerm %s] connect %s" % (pin, odb_net(net)))

    lines.append("")
    lines.append("# Outputs of the new cells")
    for net, name in new_nets.items():
        cell, pin = after.driver[net]
        lines.append("[[$block findInst {%s}] findITerm %s] connect $eco_net(%s)" % (odb_name(names[cell]), pin, name))
    for net in sorted(set(reused.values())):
        lines.append("lappend eco_touched_nets [$block findNet {%s}]" % odb_name(net))
    lines.append("")
    lines.append("# Changed registers take their new data input")
    for cell, pin in rewired:
        net = sinks_after[(cell, pin)]
        lines.append("set iterm [[$block findInst {%s}] findITerm %s]" % (odb_name(cell), pin))
        lines.append("lappend eco_touched_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append("$iterm connect %s" % odb_net(net))
        lines.append("lappend eco_register_sinks [$block findInst {%s}]" % odb_name(cell))
    lines.append("")
    lines.append("set eco_new_registers {%s}" % " ".join("{%s}" % odb_name(name) for name in new_registers))
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as out:
        out.write("changed sinks %d\n" % len(changed))
        for cell, pin in changed:
            out.write("  %s/%s\n" % (cell, pin))
        out.write("registers rewired %d\n" % len(rewired))
        out.write("new registers %d\n" % len(new_registers))
        for name in new_registers:
            out.write("  %s\n" % name)
        out.write("sinks gone %d\n" % len(removed))
        out.write("new cells %d\n" % len(new_cells))
        counts = collections.Counter(function_of(master) for _, master, _ in new_cells)
        for function, count in sorted(counts.items()):
            out.write("  %-10s %d\n" % (function, count))
        out.write("new nets %d\n" % len(new_nets))
        out.write("database nets read by the new cells %d\n" % len(set(reused.values())))
        out.write("solver calls %d\n" % prover.calls)
    with open(args.summary) as summary:
        sys.stdout.write(summary.read())


if __name__ == "__main__":
    main()
