#!/usr/bin/env python3
"""Scan chains of a routed netlist, and the cell models and bench parameters for their shift simulation."""

import argparse
import gzip
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},.;:=#])
""", re.VERBOSE)

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
BRACE = re.compile(r"[{}]")
CELL_HEADER = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
CLOCK_GATE = "clock_gating_integrated_cell"
GROUP_HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{\Z")


class ChainError(Exception):
    pass


# Liberty functions

def liberty_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """Parse tree of a Liberty function: ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = liberty_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # A space between two operands is an AND as well.
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in function '{text}'")
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1])} {operator} {verilog_of(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


# Liberty cells

def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def split(body):
    """A group's own attribute text, and the groups directly inside it as (kind, arguments, body)."""
    own = []
    groups = []
    depth = 0
    position = 0
    for match in BRACE.finditer(body):
        if match.group() == "{":
            if depth == 0:
                header = GROUP_HEADER.search(body, max(position, match.start() - 400), match.end())
                if not header:
                    raise ValueError("Liberty group without a header")
                own.append(body[position:header.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                arguments = header.group(2).replace('"', "").strip()
                groups.append((header.group(1), arguments, body[header.end():match.start()]))
                position = match.end()
    own.append(body[position:])
    return "".join(own), groups


def attribute(text, name):
    match = re.search(rf"(?<!\w){name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.gate = None
        own, groups = split(body)
        flops = []
        for kind, arguments, inner in groups:
            inner_own = split(inner)[0] if kind in ("pin", "ff") else ""
            if kind == "pin":
                direction = attribute(inner_own, "direction")
                if direction == "input":
                    self.inputs.append(arguments)
                elif direction == "output":
                    function = attribute(inner_own, "function")
                    self.outputs[arguments] = parse_function(function) if function else None
            elif kind == "ff":
                flops.append((arguments, inner_own))
            elif kind in ("latch", "bus", "bundle") or (kind == "statetable" and not attribute(own, CLOCK_GATE)):
                raise ChainError(f"{name}: {kind} groups are not modelled")
        if len(flops) > 1:
            raise ChainError(f"{name}: more than one flop")
        if flops:
            arguments, ff_text = flops[0]
            if attribute(ff_text, "clear") or attribute(ff_text, "preset"):
                raise ChainError(f"{name}: asynchronous clear or preset, which the models leave out")
            state, complement = [part.strip() for part in arguments.split(",")]
            clock = parse_function(attribute(ff_text, "clocked_on"))
            self.state = {
                "names": (state, complement),
                "edge": "negedge" if clock[0] == "not" else "posedge",
                "clock": variables(clock).pop(),
                "next": parse_function(attribute(ff_text, "next_state")),
            }
        self.gate = attribute(own, CLOCK_GATE)

    @property
    def is_scan_flop(self):
        return self.state is not None and {"SI", "SE"} <= set(self.inputs)

    def scan_polarity(self):
        """1 when the output repeats SI with scan_en high, 0 when it inverts it."""
        if len(self.outputs) != 1:
            raise ChainError(f"{self.name}: scan flop with {len(self.outputs)} outputs")
        output = next(iter(self.outputs.values()))
        state, complement = self.state["names"]
        polarity = set()
        for si in (0, 1):
            for d in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update(SE=1, SI=si, D=d)
                stored = evaluate(self.state["next"], values)
                polarity.add(evaluate(output, {state: stored, complement: 1 - stored}) == si)
        if len(polarity) != 1:
            raise ChainError(f"{self.name}: output does not follow SI alone with SE high")
        return int(polarity.pop())

    def follower_polarity(self):
        """Polarity of a buffer or inverter, or None for any other cell."""
        if self.state or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if function == ("var", self.inputs[0]):
            return 1
        if function == ("not", ("var", self.inputs[0])):
            return 0
        return None

    def model(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.state:
            state, complement = self.state["names"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            # An edge to or from an unknown clock leaves the flop unknown,
            # so that a clock gate left shut by X cannot pass for a clock.
            settled = "1'b1" if self.state["edge"] == "posedge" else "1'b0"
            lines.append(f"  always @({self.state['edge']} {self.state['clock']}) "
                         f"{state} <= {self.state['clock']} === {settled} ? "
                         f"{verilog_of(self.state['next'])} : 1'bx;")
        for pin, function in self.outputs.items():
            if function is None:
                raise ChainError(f"{self.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_of(function)};")
        lines.append("endmodule")
        return "\n".join(lines)


def kit_libraries(settings):
    script = f"source {settings}\nputs [join $slow_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError(f"cannot read the kit's libraries from {settings}: {result.stderr.strip()}")
    return result.stdout.split()


def read_cells(libraries, wanted):
    cells = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.end() - 1)
                cells[name] = Cell(name, text[match.end():end - 1])
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ChainError(f"cells in no library: {' '.join(missing)}")
    return cells


# Netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    """Modules of a structural netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(text)]
    modules = {}
    module = None
    position = 0

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            nets = []
            while tokens[position][1] != "}":
                nets += expression()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets
        position += 1
        if kind == "const":
            return [value]
        if position < len(tokens) and tokens[position][1] == "[":
            index = tokens[position + 1][1]
            if tokens[position + 2][1] != "]":
                raise ChainError(f"{path}: part select of {value} is not handled")
            position += 3
            return [f"{value}[{index}]"]
        return bits(value, module.widths.get(value))

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            module = Module(tokens[position + 1][1])
            modules[module.name] = module
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif value in ("input", "output", "inout", "wire", "reg", "logic"):
            position += 1
            width = None
            while tokens[position][1] in ("reg", "wire", "logic", "signed"):
                position += 1
            if tokens[position][1] == "[":
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                if tokens[position][0] in ("name", "escaped"):
                    name = tokens[position][1]
                    module.widths[name] = width
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                position += 1
            position += 1
        elif value == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            if len(left) != len(right):
                raise ChainError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                module.aliases[target] = source
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif kind in ("name", "escaped") and tokens[position + 1][1] == "#":
            raise ChainError(f"{path}: parameters of {value} instances are not handled")
        elif kind in ("name", "escaped") and position + 2 < len(tokens) and tokens[position + 2][1] == "(":
            master = value
            instance = tokens[position + 1][1]
            position += 3
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ".":
                    pin = tokens[position + 1][1]
                    position += 3
                    pins[pin] = [] if tokens[position][1] == ")" else expression()
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances[instance] = (master, pins)
        else:
            while tokens[position][1] != ";":
                position += 1
            position += 1
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


def flop_names(module, cells):
    """Instance names of the flops of a synthesized netlist."""
    return {plain(name) for name, (master, _) in module.instances.items()
            if master in cells and cells[master].state}


# Tracing

class Level:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                if master in cells:
                    outputs = cells[master].outputs
                    if pin not in outputs:
                        continue
                    pin_bits = [pin]
                elif master in macros:
                    macro = macros[master]
                    if macro.module.ports.get(pin) != "output":
                        continue
                    pin_bits = bits(pin, macro.module.widths.get(pin))
                else:
                    continue
                if len(pin_bits) != len(nets):
                    raise ChainError(f"{plain(name)}.{pin}: {len(nets)} nets on {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    if net in self.driver:
                        raise ChainError(f"net {plain(net)} has two drivers")
                    self.driver[net] = (name, pin_bit)
        self.chains = self.trace()

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def port_bits(self, port):
        if self.module.ports.get(port) is None:
            raise ChainError(f"{self.module.name} has no port {port}")
        return bits(port, self.module.widths[port])

    def clock_root(self, net):
        """Port that a clock net comes from, through buffers, inverters and clock gates."""
        seen = set()
        while True:
            net = self.resolve(net)
            if self.module.ports.get(net.split("[")[0]) == "input":
                return net
            if net not in self.driver or net in seen:
                return f"net {plain(net)}"
            seen.add(net)
            name, pin = self.driver[net]
            master, pins = self.module.instances[name]
            cell = self.cells.get(master)
            if cell and cell.gate:
                source = "CLK"
            elif cell and cell.follower_polarity() is not None:
                source = cell.inputs[0]
            else:
                return f"{plain(name)}.{pin}"
            if not pins.get(source):
                return f"open pin {plain(name)}.{source}"
            net = pins[source][0]

    def trace(self):
        inputs = self.port_bits("scan_in")
        outputs = self.port_bits("scan_out")
        if len(inputs) != len(outputs):
            raise ChainError(f"{self.module.name}: {len(inputs)} scan inputs against {len(outputs)} scan outputs")
        chains = []
        for output in sorted(outputs, key=lambda bit: int(bit.split("[")[1][:-1])):
            index = int(output.split("[")[1][:-1])
            chains.append(self.trace_chain(index, output))
        return chains

    def trace_chain(self, index, output):
        """Walk back from scan_out[index] to a scan input, driver by driver."""
        elements = []
        clocks = set()
        polarity = 1
        net = self.resolve(output)
        visited = set()
        while True:
            if self.module.ports.get(net.split("[")[0]) == "input":
                if net != f"scan_in[{index}]":
                    raise ChainError(f"chain {index} starts at {net}")
                break
            if net not in self.driver:
                raise ChainError(f"chain {index} is broken: net {plain(net)} has no driver")
            name, pin = self.driver[net]
            if name in visited:
                raise ChainError(f"chain {index} runs in a loop through {plain(name)}")
            visited.add(name)
            master, pins = self.module.instances[name]
            if master in self.macros:
                macro = self.macros[master]
                inner = macro.chain_of_output(pin)
                if inner is None:
                    raise ChainError(f"chain {index} passes {plain(name)}.{pin}, which is no scan output")
                elements.append(("macro", name, inner))
                for clock in inner["clocks"]:
                    clocks.add(self.clock_root(pins[clock][0]) if pins.get(clock) else f"open pin {plain(name)}.{clock}")
                polarity ^= 1 - inner["polarity"]
                source = bits("scan_in", macro.module.widths["scan_in"])
                position = source.index(f"scan_in[{inner['index']}]")
                net = self.resolve(pins["scan_in"][position])
                continue
            cell = self.cells[master]
            if cell.is_scan_flop:
                elements.append(("flop", name, None))
                clock = pins.get(cell.state["clock"])
                clocks.add(self.clock_root(clock[0]) if clock else f"open pin {plain(name)}.CLK")
                polarity ^= 1 - cell.scan_polarity()
                connected = pins.get("SI", [])
                if not connected:
                    raise ChainError(f"chain {index} is broken: {plain(name)}.SI is open")
                net = self.resolve(connected[0])
                continue
            follower = cell.follower_polarity()
            if follower is None:
                raise ChainError(f"chain {index} passes through {master} {plain(name)}")
            polarity ^= 1 - follower
            connected = pins.get(cell.inputs[0], [])
            if not connected:
                raise ChainError(f"chain {index} is broken: {plain(name)}.{cell.inputs[0]} is open")
            net = self.resolve(connected[0])
        elements.reverse()
        flops = sum(1 if kind == "flop" else inner["length"] for kind, _, inner in elements)
        if flops == 0:
            raise ChainError(f"chain {index} holds no flops")
        return {"index": index, "elements": elements, "length": flops, "polarity": polarity, "clocks": clocks}

    def chain_of_output(self, pin):
        for chain in self.chains:
            if pin == f"scan_out[{chain['index']}]":
                return chain
        return None

    def check_cover(self, reference):
        """Every flop on exactly one chain, and every flop of synthesis in the netlist."""
        problems = []
        seen = {}
        for chain in self.chains:
            for kind, name, _ in chain["elements"]:
                if kind == "flop":
                    if name in seen:
                        problems.append(f"{plain(name)} lies on chains {seen[name]} and {chain['index']}")
                    seen[name] = chain["index"]
        scan_flops = set()
        for name, (master, _) in self.module.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.state is None:
                continue
            if not cell.is_scan_flop:
                problems.append(f"{plain(name)} ({master}) is not a scan flop")
            scan_flops.add(name)
            if name not in seen:
                problems.append(f"{plain(name)} lies on no chain")
        if reference is not None:
            netlist = {plain(name) for name in scan_flops}
            for name in sorted(reference - netlist):
                problems.append(f"{name} of the synthesized netlist is missing")
            for name in sorted(netlist - reference):
                problems.append(f"{name} is not in the synthesized netlist")

        # Each hard macro's chains once each
        used = {}
        for chain in self.chains:
            for kind, name, inner in chain["elements"]:
                if kind == "macro":
                    used.setdefault((name, inner["index"]), []).append(chain["index"])
        for name, (master, _) in self.module.instances.items():
            if master in self.macros:
                for inner in self.macros[master].chains:
                    count = len(used.get((name, inner["index"]), []))
                    if count != 1:
                        problems.append(f"chain {inner['index']} of {plain(name)} lies on {count} chains")
        return problems, len(scan_flops)


# Outputs

def describe(chain):
    """Runs of the chain: its own flops, and the macros' chains."""
    runs = []
    for kind, name, inner in chain["elements"]:
        if kind == "macro":
            runs.append(f"{plain(name)} chain {inner['index']}")
        elif runs and isinstance(runs[-1], int):
            runs[-1] += 1
        else:
            runs.append(1)
    return ", then ".join(f"{run} own flops" if isinstance(run, int) else run for run in runs)


def summary(chain):
    kind = "inverting" if chain["polarity"] == 0 else "not inverting"
    clocks = " and ".join(sorted(chain["clocks"]))
    return f"chain {chain['index']}: {chain['length']} flops, {kind}, clocked from {clocks}"


def write_parameters(path, level):
    chains = level.chains
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{1 - chain['polarity']}" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// scan chains of {level.module.name}, from its netlist\n")
        handle.write(f"localparam bit TOP_LEVEL = 1'b{int(bool(level.macros))};\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def write_models(path, cells):
    """The kit's cells from their Liberty functions. Every clock gate
    becomes an instance of the ICGx1_ASAP7_75t_R model, which is kept apart."""
    with open(path, "w") as handle:
        handle.write("// cell models from the kit's Liberty functions\n")
        for name in sorted(cells):
            cell = cells[name]
            if not cell.gate:
                handle.write(cell.model() + "\n")
                continue
            if cell.gate != "latch_posedge_precontrol":
                raise ChainError(f"{name} is a {cell.gate} clock gate")
            if name != "ICGx1_ASAP7_75t_R":
                handle.write(f"module {name} (GCLK, ENA, SE, CLK);\n"
                             "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n"
                             "  ICGx1_ASAP7_75t_R cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             "endmodule\n")


def only_module(path):
    modules = read_verilog(path)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules")
    return next(iter(modules.values()))


def check(level, reference, cells, report):
    problems, count = level.check_cover(flop_names(reference, cells) if reference else None)
    report.append(f"{level.module.name}: {count} scan flops of its own on {len(level.chains)} chains")
    for chain in level.chains:
        line = f"  {summary(chain)}"
        if level.macros:
            line += f" ({describe(chain)})"
        report.append(line)
        kinds = {kind for kind, _, _ in chain["elements"]}
        if kinds == {"flop", "macro"}:
            report.append(f"  note: chain {chain['index']} passes between the level's own flops "
                          "and a hard macro, so it needs a lockup latch")
        if len(chain["clocks"]) > 1:
            report.append(f"  note: chain {chain['index']} crosses clocks, so it needs a lockup latch")
    report += [f"  error: {problem}" for problem in problems]
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--reference", help="synthesized netlist of the level, whose flops must all be on chains")
    parser.add_argument("--macro", help="routed netlist of the hard macro that the level instantiates")
    parser.add_argument("--macro-reference", help="synthesized netlist of that macro")
    parser.add_argument("--settings", default="flow/asap7.tcl", help="kit settings that list the libraries")
    parser.add_argument("--out", required=True, help="folder for the report, parameters and cell models")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    report = []
    try:
        netlist = only_module(args.netlist)
        macro = only_module(args.macro) if args.macro else None
        reference = only_module(args.reference) if args.reference else None
        macro_reference = only_module(args.macro_reference) if args.macro_reference else None
        modules = [module for module in (netlist, macro, reference, macro_reference) if module]
        masters = {master for module in modules for master, _ in module.instances.values()}
        cells = read_cells(kit_libraries(args.settings), {master for master in masters if KIT_CELL.match(master)})

        passed = True
        macros = {}
        if macro:
            macros[macro.name] = Level(macro, cells, {})
            passed &= check(macros[macro.name], macro_reference, cells, report)
        level = Level(netlist, cells, macros)
        passed &= check(level, reference, cells, report)
        if passed:
            write_parameters(os.path.join(args.out, "scan_chains.svh"), level)
            write_models(os.path.join(args.out, "cells.v"), cells)
    except (ChainError, ValueError, IndexError, OSError) as error:
        report.append(f"error: {error}")
        passed = False

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"scan chains: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
