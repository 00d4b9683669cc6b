#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists, as an ECO edit for flow/fix_netlist.tcl."""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

# Registers, latches and clock gates end a cone, and so do the macros' pins
# and the ports. Buffers pass their input's cone on unchanged.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d)")
CLOCK_PINS = {"CLK"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)\d*$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
DRIVE = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(?:R|L|SL)$")

# Random patterns a cone is simulated with, all at once as the bits of one
# integer.
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?"


def read_lef(paths):
    """Pin directions of every macro in the LEFs."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python
    expressions over the input pins, keyed by the cell's function name."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = DRIVE.sub(r"\1", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    """A Liberty function as a Python expression on integers of PATTERNS
    bits. Inversion binds first, then exclusive or, then and, then or."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_01]", token))

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive():
        factors = [unary()]
        while peek() == "^":
            take()
            factors.append(unary())
        return "(" + " ^ ".join(factors) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        token = take()
        if token == "(":
            text = either()
            if take() != ")":
                raise SystemExit(f"eco_cones: cannot read the function '{function}'")
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            text = f"v[{token!r}]"
        else:
            raise SystemExit(f"eco_cones: cannot read the function '{function}'")
        while peek() == "'":
            take()
            text = f"(MASK ^ {text})"
        return text

    text = either()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: cannot read the function '{function}'")
    return compile(text, function, "eval")


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width - 1, -1, -1)] if width else [name]


def net_list(text, widths):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        nets = []
        for part in text[1:-1].split(","):
            nets.extend(net_list(part, widths))
        return nets
    if text.startswith("\\"):
        return [text[1:].strip()]
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text) and widths.get(text, 0):
        return bits(text, widths[text])
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", text):
        raise SystemExit(f"eco_cones: constant {text} in a connection is not handled")
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        widths = {}
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    widths[name] = width
                    if kind in ("input", "output"):
                        for bit in bits(name, width):
                            self.ports[bit] = kind
                continue
            instance = re.match(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_cones: {path}: cannot read '{statement[:80]}'")
            master, name, connections = instance.groups()
            name = name.lstrip("\\").strip()
            if master not in directions:
                raise SystemExit(f"eco_cones: {path}: {master} is in no LEF")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
                nets = net_list(expression, widths)
                if len(nets) == 1 and pin in directions[master]:
                    pins[pin] = nets[0]
                else:
                    for bit, net in zip(bits(pin, len(nets)), nets):
                        pins[bit] = net
            for pin in pins:
                if pin not in directions[master]:
                    raise SystemExit(f"eco_cones: {path}: {master} has no pin {pin}")
            self.cells[name] = (master, pins)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)


class Cones:
    """Structural hash of each net's fan-in cone, leaves named by register,
    port and macro pin, gates by their function."""

    def __init__(self, netlist, directions, macros):
        self.netlist = netlist
        self.directions = directions
        self.macros = macros
        self.memo = {}
        self.values = {}

    def kind(self, name):
        master = self.netlist.cells[name][0]
        if master in self.macros:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def leaf(self, net):
        """The leaf that drives a net, or None for a gate's output."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        if self.kind(driver[0]) != "gate":
            return ("pin", driver[0], driver[1])
        return None

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = digest(repr(leaf))
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if self.directions[master][pin] == "INPUT")
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                function = DRIVE.sub(r"\1", master)
                terms = canonical(function, [(pin, self.memo[pin_net]) for pin, pin_net in inputs])
                self.memo[current] = digest(repr((function, out_pin, terms)))
            stack.pop()
        return self.memo[net]

    def value(self, net, functions):
        """The net's value under PATTERNS random patterns of the leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                seed = hashlib.blake2b(repr(leaf).encode(), digest_size=64).digest()
                stream = b"".join(hashlib.blake2b(seed + index.to_bytes(4, "little"), digest_size=64).digest()
                                  for index in range(PATTERNS // 512))
                self.values[current] = int.from_bytes(stream, "little")
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if self.directions[master][pin] == "INPUT"}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(DRIVE.sub(r"\1", master), {}).get(out_pin)
            if function is None:
                raise SystemExit(f"eco_cones: no function for {master}/{out_pin}")
            values = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            self.values[current] = eval(function, {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.values[net]

    def leaves(self, net):
        """The leaves of a net's cone."""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                continue
            name, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            stack.extend(pin_net for pin, pin_net in pins.items() if self.directions[master][pin] == "INPUT")
        return found

    def gates(self, net, found):
        """Gates of a net's cone, each after the gates that drive it."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.netlist.driver[current]
            if expanded:
                if name not in found:
                    found[name] = None
                continue
            if name in found:
                continue
            stack.append((current, True))
            master, pins = self.netlist.cells[name]
            for pin, pin_net in pins.items():
                if self.directions[master][pin] == "INPUT":
                    stack.append((pin_net, False))
        return found


def canonical(function, inputs):
    """Inputs of a gate in an order that does not depend on which of its
    like pins synthesis chose: every input of a symmetric gate, and the
    pins of an and-or gate's terms, with its terms of one size."""
    if SYMMETRIC.match(function):
        return sorted(value for _, value in inputs)
    if AND_OR.match(function):
        terms = defaultdict(list)
        for pin, value in inputs:
            terms[pin.rstrip("0123456789")].append(value)
        return sorted((len(values), sorted(values)) for values in terms.values())
    return inputs


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


def endpoints(netlist, directions, cones):
    """Each endpoint, with the net whose cone it takes: input pins of
    registers, clock gates and macros, and output ports."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if cones.kind(name) == "gate":
            continue
        for pin, net in pins.items():
            if directions[master][pin] == "INPUT":
                ends[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            ends[("port", port)] = port
    return ends


def clock_source(netlist, cones, net):
    """Port or clock gate output at the root of a register's clock, through
    buffers."""
    while True:
        leaf = cones.leaf(net)
        if leaf is not None:
            return leaf
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if not BUFFER.match(master):
            return ("gate", name)
        net = next(pin_net for pin, pin_net in pins.items() if pin != "Y")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of hardened blocks")
    parser.add_argument("--prefix", default="fix_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edit to write")
    parser.add_argument("--report", required=True, help="table of the changed endpoints")
    args = parser.parse_args()

    directions = read_lef(args.lef)
    functions = read_functions(args.liberty)
    macro_pins = read_lef(args.macro_lef)
    directions.update(macro_pins)
    macros = set(macro_pins)

    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_cones = Cones(old, directions, macros)
    new_cones = Cones(new, directions, macros)
    old_ends = endpoints(old, directions, old_cones)
    new_ends = endpoints(new, directions, new_cones)

    # registers, clock gates and macros by name
    sequential_new = {name for name in new.cells if new_cones.kind(name) != "gate"}
    sequential_old = {name for name in old.cells if old_cones.kind(name) != "gate"}
    added = sorted(sequential_new - sequential_old)
    removed = sorted(sequential_old - sequential_new)
    for name in added:
        if new_cones.kind(name) != "register" or not SEQUENTIAL.match(new.cells[name][0]) \
                or new.cells[name][0].startswith("ICG"):
            raise SystemExit(f"eco_cones: new {new.cells[name][0]} {name}: only new registers are handled")

    # Changed ends: a cone whose hash differs, or an end that is new.
    changed = []
    restructured = []
    reasons = {}
    for end, net in sorted(new_ends.items()):
        owner, pin = end
        if owner in added:
            if pin in CLOCK_PINS:
                continue
            changed.append(end)
            reasons[end] = "new register"
            continue
        if end not in old_ends:
            raise SystemExit(f"eco_cones: {owner}/{pin} is new on a known cell, which is not handled")
        if new_cones.hash(net) == old_cones.hash(old_ends[end]):
            continue
        if pin in CLOCK_PINS:
            raise SystemExit(f"eco_cones: {owner} changes its clock, which is not handled")
        # A cone that reads a new register has changed, however rarely random
        # patterns show it: one trial's integrator kept two top bits whose
        # difference lies near saturation alone.
        reads_new = sorted(leaf[1] for leaf in new_cones.leaves(net) if leaf[0] == "pin" and leaf[1] in added)
        if reads_new:
            changed.append(end)
            reasons[end] = f"reads the new register {reads_new[0]}"
            continue
        # Synthesis restructures many cones that the change does not reach.
        # Those that agree on every random pattern keep their cells, and the
        # sign-off's equivalence check proves them with the rest.
        difference = new_cones.value(net, functions) ^ old_cones.value(old_ends[end], functions)
        if not difference:
            # An equal cone that reads other leaves keeps paths that the new
            # RTL has dropped, such as a raw reset pin into a register, and
            # timing and the crossing check follow those paths.
            old_only = sorted(old_cones.leaves(old_ends[end]) - new_cones.leaves(net))
            new_only = sorted(new_cones.leaves(net) - old_cones.leaves(old_ends[end]))
            if old_only or new_only:
                changed.append(end)
                leaf = (old_only or new_only)[0]
                reasons[end] = f"equal, but {'no longer reads' if old_only else 'now reads'} {'/'.join(leaf[1:])}"
                continue
            restructured.append(end)
            continue
        changed.append(end)
        reasons[end] = f"differs on {bin(difference).count('1')} of {PATTERNS} patterns"

    # gates of the changed cones, drivers first
    gates = {}
    for end in changed:
        new_cones.gates(new_ends[end], gates)

    # new names of the copied gates and of the nets that they drive
    cell_names = {name: f"{args.prefix}{index}" for index, name in enumerate(gates, 1)}
    net_names = {}
    leaves = {}
    for name in gates:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                net_names[net] = f"{args.prefix}net_{len(net_names) + 1}"
            elif new_cones.leaf(net) is not None:
                leaves[net] = new_cones.leaf(net)
    for end in changed:
        net = new_ends[end]
        if new_cones.leaf(net) is not None:
            leaves[net] = new_cones.leaf(net)
    for net, leaf in leaves.items():
        if leaf[0] == "undriven":
            raise SystemExit(f"eco_cones: net {net} of a changed cone has no driver")

    with open(args.tcl, "w") as out:
        out.write(f"# from {args.new} against {args.old}\n\n")

        out.write("# new registers, each beside the registers of its clock\n")
        for name in added:
            master, pins = new.cells[name]
            source = clock_source(new, new_cones, pins["CLK"])
            siblings = sorted(other for other in sequential_new & sequential_old
                              if new_cones.kind(other) == "register"
                              and "CLK" in new.cells[other][1]
                              and clock_source(new, new_cones, new.cells[other][1]["CLK"]) == source)
            if not siblings:
                raise SystemExit(f"eco_cones: new register {name} has no clock sibling")
            out.write(f"fix_register {tcl_word(name)} {master} {tcl_word(' '.join(tcl_word(s) for s in siblings))}\n")

        out.write("\n# copied gates and their nets\n")
        for name in gates:
            out.write(f"fix_cell {cell_names[name]} {new.cells[name][0]}\n")
        for net, new_name in net_names.items():
            out.write(f"fix_net {new_name}\n")

        out.write("\n# connections\n")
        def target(net):
            if net in net_names:
                return f"[fix_named {net_names[net]}]"
            leaf = leaves[net]
            if leaf[0] == "port":
                return f"[fix_port {tcl_word(leaf[1])}]"
            return f"[fix_pin {tcl_word(leaf[1])} {leaf[2]}]"
        for name in gates:
            master, pins = new.cells[name]
            for pin, net in sorted(pins.items()):
                out.write(f"fix_connect {cell_names[name]} {pin} {target(net)}\n")

        out.write("\n# changed ends onto their new cones\n")
        for end in changed:
            owner, pin = end
            if owner == "port":
                out.write(f"fix_port_rewire {tcl_word(pin)} {target(new_ends[end])}\n")
            else:
                out.write(f"fix_rewire {tcl_word(owner)} {pin} {target(new_ends[end])}\n")

    with open(args.report, "w") as report:
        report.write(f"registers and clock gates, released {len(sequential_old)}, new {len(sequential_new)}\n")
        report.write(f"ends compared {len(new_ends)}, changed {len(changed)}, "
                     f"restructured but equal on {PATTERNS} patterns {len(restructured)}\n")
        report.write(f"registers added {len(added)}, removed {len(removed)}\n")
        report.write(f"gates copied {len(gates)}\n\n")
        report.write("end\tpin\treason\n")
        for end in changed:
            report.write(f"{end[0]}\t{end[1]}\t{reasons[end]}\n")
        for name in removed:
            report.write(f"{name}\t-\tremoved, left in place\n")
    print(f"eco_cones: {len(changed)} changed ends, {len(added)} registers added, "
          f"{len(removed)} removed, {len(gates)} gates copied")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
