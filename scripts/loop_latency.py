#!/usr/bin/env python3
"""Phase loop latency in register stages, on the synthesized netlists of the top and the lane."""

import argparse
import collections
import gzip
import re
import subprocess
import sys

READERS = ("a", "b")
INFINITE = 1 << 30


class CheckError(Exception):
    pass


# Kit libraries

def kit_libraries(settings):
    # tclsh reading from a pipe exits 0 after an error, so the error is caught here.
    script = (f"if {{[catch {{source {settings}}} message]}} {{puts stderr $message; exit 1}}\n"
              "puts [join $slow_libs \\n]\nputs ----\nputs [join $macro_libs \\n]\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run tclsh on {settings}: {error}")
    if result.returncode != 0:
        raise CheckError(f"cannot read the kit's libraries from {settings}: {result.stderr.strip()}")
    cells, separator, macros = result.stdout.partition("----")
    if not separator or not cells.split() or not macros.split():
        raise CheckError(f"{settings} lists no cell or no macro libraries")
    return cells.split(), macros.split()


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\[ \t\r]*\n|\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\|\S')
BRACE = re.compile(r"[{}]")
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.MULTILINE)


def shallow_text(text):
    """A cell body without its comments and with the insides of groups below its pins left out."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    pieces = []
    depth = 0
    kept_from = 0
    for brace in BRACE.finditer(text):
        if brace.group() == "{":
            depth += 1
            if depth == 2:
                pieces.append(text[kept_from:brace.end()])
        else:
            depth -= 1
            if depth == 1:
                kept_from = brace.start()
    pieces.append(text[kept_from:])
    return "".join(pieces)


def liberty_groups(tokens, position, where):
    """Statements up to the closing brace: (name, args, value, body)."""
    statements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return statements, position + 1
        if token in (";", "\n") or token.startswith("\\"):
            position += 1
            continue
        name = token
        position += 1
        while position < len(tokens) and tokens[position].startswith("\\"):
            position += 1
        if position >= len(tokens):
            break

        # A simple attribute ends at a semicolon or, without one, at the end of its line.
        if tokens[position] == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                if not tokens[position].startswith("\\"):
                    value.append(tokens[position].strip('"'))
                position += 1
            statements.append((name, None, " ".join(value), None))
        elif tokens[position] == "(":
            position += 1
            args = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in (",", "\n") and not tokens[position].startswith("\\"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and (tokens[position] == "\n" or tokens[position].startswith("\\")):
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_groups(tokens, position + 1, where)
                statements.append((name, args, None, body))
            else:
                statements.append((name, args, None, None))
        else:
            raise CheckError(f"{where}: unexpected '{tokens[position]}' after '{name}'")
    raise CheckError(f"{where}: group not closed")


class Cell:
    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins


def parse_cell(name, body_text, is_macro, where):
    tokens = LIBERTY_TOKEN.findall(body_text)
    statements, _ = liberty_groups(tokens + ["}"], 0, where)
    pins = {}
    groups = set()
    attributes = set()
    for statement_name, args, value, body in statements:
        if body is None:
            attributes.add(statement_name)
            continue
        groups.add(statement_name)
        if statement_name not in ("pin", "bus", "bundle"):
            continue
        direction = None
        clock = False
        for inner_name, _, inner_value, inner_body in body:
            if inner_body is None and inner_name == "direction":
                direction = inner_value
            elif inner_body is None and inner_name == "clock":
                clock = inner_value == "true"
        if direction is None:
            raise CheckError(f"{where}: pin {' '.join(args)} of {name} has no direction")
        for pin in args:
            pins[pin] = (direction, clock)

    if "clock_gating_integrated_cell" in attributes:
        kind = "clock_gate"
    elif is_macro:
        kind = "macro"
    elif "ff" in groups or "ff_bank" in groups:
        kind = "flop"
    elif "latch" in groups or "latch_bank" in groups or "statetable" in groups:
        raise CheckError(f"{name}: latch or state table cell, which this check does not model")
    else:
        kind = "comb"
    return Cell(name, kind, pins)


def read_cells(cell_libraries, macro_libraries, wanted):
    cells = {}
    for path, is_macro in [(path, False) for path in cell_libraries] + [(path, True) for path in macro_libraries]:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = brace.start()
                    break
            else:
                raise CheckError(f"{path}: cell {name} is not closed")
            body = shallow_text(text[match.end():end])
            cells[name] = parse_cell(name, body, is_macro, f"{path}: cell {name}")
    return cells


# Netlists

VERILOG_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<line_comment>//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},.;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def verilog_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character '{value}'")
        if kind not in ("space", "newline", "block_comment", "line_comment"):
            tokens.append((kind, value[1:] if kind == "escaped" else value, line))
        line += value.count("\n")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.nets = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.widths[name]
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, key):
        if key not in self.nets:
            self.nets[key] = len(self.nets)
        return self.nets[key]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][2]
            raise CheckError(f"{self.path}:{line}: {message}, at '{self.tokens[self.position][1]}'")
        raise CheckError(f"{self.path}: {message}, at the end of the file (netlist cut short)")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.tokens):
            self.fail(f"expected '{expected or kind}'")
        token_kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        if kind is not None and token_kind not in kind:
            self.fail(f"expected a {' or '.join(kind)}")
        self.position += 1
        return value

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def number(self):
        return int(self.take(kind=("number",)))

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword is None:
                self.fail(f"module {module.name} has no endmodule")
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif self.tokens[self.position][0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("unexpected statement")
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if name in module.widths and module.widths[name] != span:
                self.fail(f"{name} declared with two widths")
            module.widths[name] = span
            if keyword != "wire":
                if name not in module.ports:
                    self.fail(f"{name} is declared {keyword} but is not a port")
                module.directions[name] = keyword
            for key in module.bits(name):
                module.net(key)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        """Bits of an expression, most significant first: net ids, or None for a constant."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "const":
            text = self.take().replace(" ", "")
            width = text.split("'")[0]
            if not width:
                self.fail("unsized constant")
            return [None] * int(width)
        name = self.identifier()
        if name not in module.widths:
            self.fail(f"undeclared net {name}")
        if self.peek() != "[":
            return [module.nets[key] for key in module.bits(name)]
        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        span = module.widths[name]
        if span is None:
            self.fail(f"bit select on scalar {name}")
        low, high = min(span), max(span)
        step = -1 if first >= last else 1
        indices = list(range(first, last + step, step))
        if any(index < low or index > high for index in indices):
            self.fail(f"select out of the range of {name}")
        return [module.nets[f"{name}[{index}]"] for index in indices]

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment widths differ")
        module.assigns.append((target, source))

    def instance(self, module):
        line = self.tokens[self.position][2]
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if pin in connections:
                self.fail(f"pin {pin} of {name} connected twice")
            connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail("expected ',' or ')'")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections, line))


def read_module(path, name=None):
    modules = NetlistParser(path).modules()
    if name is None:
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {', '.join(sorted(modules))}")
        return next(iter(modules.values()))
    if name not in modules:
        raise CheckError(f"{path}: no module {name}")
    return modules[name]


# Register stage graph
# Nets and registers are the nodes. A net leads to the nets that a
# combinational cell drives from it at no cost, and into a register at a cost
# of one stage. A register leads to its output nets at no cost.

class Graph:
    def __init__(self):
        self.free = []
        self.stage = []
        self.names = []
        self.drivers = []

    def add_node(self, name=None):
        self.free.append([])
        self.stage.append([])
        self.names.append(name)
        self.drivers.append(0)
        return len(self.names) - 1


def elaborate_level(graph, module, scope, net_map, cells, where):
    """Add one module's cells to the graph. net_map holds the module's nets as
    graph nodes. Returns the instances that are no library cell."""
    others = []
    for target, source in module.assigns:
        for target_bit, source_bit in zip(target, source):
            if target_bit is None:
                raise CheckError(f"{where}: assignment to a constant")
            graph.drivers[net_map[target_bit]] += 1
            if source_bit is not None:
                graph.free[net_map[source_bit]].append(net_map[target_bit])

    for master, name, connections, line in module.instances:
        cell = cells.get(master)
        if cell is None:
            others.append((master, name, connections, line))
            continue
        inputs = []
        outputs = []
        for pin, bits in connections.items():
            if pin not in cell.pins:
                raise CheckError(f"{where}:{line}: {master} has no pin {pin}")
            direction, clock = cell.pins[pin]
            nets = [net_map[bit] for bit in bits if bit is not None]
            if direction == "output":
                outputs += nets
            elif direction == "input":
                if not clock:
                    inputs += nets
            else:
                raise CheckError(f"{where}:{line}: pin {pin} of {master} is {direction}")
        for net in outputs:
            graph.drivers[net] += 1
        # A clock gate drives clock pins only, so it carries no data.
        if cell.kind == "clock_gate":
            continue
        if cell.kind == "comb":
            for net in inputs:
                graph.free[net].extend(outputs)
            continue
        # An SRAM takes address and data at one edge and gives its read data
        # at the next, so it counts as one register stage like a flop.
        label = f"{scope}{name}" + (f" ({master})" if cell.kind == "macro" else "")
        register = graph.add_node(label)
        for net in set(inputs):
            graph.stage[net].append(register)
        graph.free[register].extend(outputs)
    return others


def fanout_registers(graph, start, inside):
    """Registers that a net reaches through the given nets without passing a register."""
    seen = {start}
    pending = [start]
    found = set()
    while pending:
        node = pending.pop()
        found.update(graph.stage[node])
        for successor in graph.free[node]:
            if successor in inside and successor not in seen:
                seen.add(successor)
                pending.append(successor)
    return found


def shortest_loop(graph, sources, targets):
    """Fewest stages from any source register to any target net, with its path."""
    distance = {source: 0 for source in sources}
    parent = {source: None for source in sources}
    queue = collections.deque(sources)
    while queue:
        node = queue.popleft()
        here = distance[node]
        if node in targets:
            path = []
            while node is not None:
                path.append(node)
                node = parent[node]
            return here, path[::-1]
        for successor in graph.free[node]:
            if distance.get(successor, INFINITE) > here:
                distance[successor] = here
                parent[successor] = node
                queue.appendleft(successor)
        for successor in graph.stage[node]:
            if distance.get(successor, INFINITE) > here + 1:
                distance[successor] = here + 1
                parent[successor] = node
                queue.append(successor)
    return None, None


# Check

def lane_number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="synthesized netlist of the top, with the lanes as black boxes")
    parser.add_argument("--lane", required=True, help="synthesized netlist of the lane")
    parser.add_argument("--lane-module", default="trfe_lane", help="module name of the lane")
    parser.add_argument("--settings", default="flow/asap7.tcl", help="kit settings that list the libraries")
    parser.add_argument("--limit", type=int, required=True, help="most cycles allowed in the phase loop")
    args = parser.parse_args()

    top = read_module(args.top)
    lane = read_module(args.lane, args.lane_module)
    masters = {master for module in (top, lane) for master, _, _, _ in module.instances}
    masters.discard(lane.name)
    cell_libraries, macro_libraries = kit_libraries(args.settings)
    cells = read_cells(cell_libraries, macro_libraries, masters)
    unknown = sorted(masters - set(cells))
    if unknown:
        raise CheckError(f"cells in no library: {' '.join(unknown)}")

    # top level
    graph = Graph()
    top_nets = [graph.add_node() for _ in range(len(top.nets))]
    for port, direction in top.directions.items():
        if direction == "input":
            for key in top.bits(port):
                graph.drivers[top_nets[top.nets[key]]] += 1
    lane_instances = elaborate_level(graph, top, "", top_nets, cells, args.top)
    for master, name, _, line in lane_instances:
        if master != lane.name:
            raise CheckError(f"{args.top}:{line}: {name} is a {master}, which is no library cell and not the lane")
    if not lane_instances:
        raise CheckError(f"{args.top}: no instance of {lane.name}")

    # lane netlist in every lane instance
    phase_ports = {reader: [f"ph_{reader}_phase", f"ph_{reader}_valid"] for reader in READERS}
    for ports in phase_ports.values():
        for port in ports:
            if lane.directions.get(port) != "input":
                raise CheckError(f"{args.lane}: {lane.name} has no input {port}")
    lanes = []
    for master, name, connections, line in sorted(lane_instances, key=lambda instance: instance[1]):
        net_map = [None] * len(lane.nets)
        for pin, bits in connections.items():
            if pin not in lane.directions:
                raise CheckError(f"{args.top}:{line}: {lane.name} has no port {pin}")
            keys = lane.bits(pin)
            if len(keys) != len(bits):
                raise CheckError(f"{args.top}:{line}: {name}.{pin} is {len(keys)} bits wide, connected to {len(bits)}")
            for key, bit in zip(keys, bits):
                if bit is not None:
                    net_map[lane.nets[key]] = top_nets[bit]
        for index, node in enumerate(net_map):
            if node is None:
                net_map[index] = graph.add_node()
        others = elaborate_level(graph, lane, f"{name}/", net_map, cells, args.lane)
        if others:
            master, inner, _, inner_line = others[0]
            raise CheckError(f"{args.lane}:{inner_line}: {inner} is a {master}, which is in no library")
        port_keys = {key for port in lane.ports for key in lane.bits(port)}
        internal = {net_map[index] for key, index in lane.nets.items() if key not in port_keys}
        lanes.append((lane_number(name), name, net_map, internal))

    multiple = [index for index, count in enumerate(graph.drivers) if count > 1]
    if multiple:
        raise CheckError(f"{len(multiple)} nets have more than one driver")

    # Loops of each lane and reader
    # The search stops at the lane's phase ports and adds one stage for the
    # phase input registers behind them. A register with an enable feeds
    # itself, and that path must not count as the loop.
    print(f"netlists: top {args.top}, lane {args.lane} in {', '.join(name for _, name, _, _ in lanes)}")
    results = []
    for number, name, net_map, internal in lanes:
        for reader in READERS:
            port_nets = {}
            for port in phase_ports[reader]:
                for key in lane.bits(port):
                    port_nets[net_map[lane.nets[key]]] = key
            phase_registers = {}
            for net, key in port_nets.items():
                for register in fanout_registers(graph, net, internal):
                    if graph.names[register].startswith(f"{name}/"):
                        phase_registers.setdefault(net, set()).add(register)
            if not phase_registers:
                raise CheckError(f"{name}: ports of reader {reader} feed no register")
            sources = sorted(set().union(*phase_registers.values()))
            stages, path = shortest_loop(graph, sources, set(phase_registers))
            if stages is None:
                raise CheckError(f"{name}: no loop from the phase registers of reader {reader} back to them")
            closing = min(phase_registers[path[-1]], key=lambda register: graph.names[register])
            route = [graph.names[node] for node in path if graph.names[node] is not None]
            route.append(graph.names[closing])
            cycles = stages + 1
            results.append((reader, number, cycles))
            print(f"loop: reader {reader}, lane {number}, {cycles} cycles: {' > '.join(route)}")

    longest = max(cycles for _, _, cycles in results)
    over = [(reader, number, cycles) for reader, number, cycles in results if cycles > args.limit]
    if over:
        listed = ", ".join(f"reader {reader} lane {number} {cycles}" for reader, number, cycles in over)
        print(f"verdict: FAIL, {len(over)} of {len(results)} loops longer than {args.limit} cycles ({listed})")
        return 1
    print(f"verdict: PASS, {len(results)} loops, longest {longest} cycles, limit {args.limit}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"loop_latency: {error}", file=sys.stderr)
        print("verdict: ERROR")
        sys.exit(2)
    except Exception as error:
        print(f"loop_latency: internal error: {error!r}", file=sys.stderr)
        print("verdict: ERROR")
        sys.exit(2)
