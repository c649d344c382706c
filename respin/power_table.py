#!/usr/bin/env python3
# Power by unit and kind

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# Rows of the table, in order
# Each RTL unit is found by the first part of its instance names. The two
# clock gates of the top level keep their own rows, with their gated trees.
UNIT_ROWS = [
    ("sample_input", r"sample_input"),
    ("event_gate", r"event_gate"),
    ("event_gen", r"event_gen"),
    ("event_line", r"event_line"),
    ("thread_issue", r"thread_issue"),
    ("pipeline_gate", r"pipeline_gate"),
    ("thread_bank", r"thread_bank"),
    ("state_table", r"state_table"),
    ("cond_select", r"cond_select"),
    ("match_reduce", r"match_reduce"),
    ("thread_step", r"thread_step"),
    ("status", r"status"),
    ("window_queue", r"window_queue"),
    ("window_fifo", r"window_fifo"),
    ("history banks", r"history\[\d+\]"),
    ("window_manager", r"window_manager"),
    ("axil_regs", r"axil_regs"),
    ("synchronizers", r"(sample|lite|readout)_reset_(state_)?sync"),
]
CLOCK_PORTS = ["clk_sample", "clk_readout", "clk_lite"]
FLOW_ROWS = ["scan lockups", "spares", "ties", "physical cells"]
ROWS = [row for row, _ in UNIT_ROWS] + [f"{port} tree" for port in CLOCK_PORTS] + FLOW_ROWS
UNIT_PATTERN = [(row, re.compile(pattern + r"$")) for row, pattern in UNIT_ROWS]

KINDS = [
    ("macro", "macro"),
    ("flop_gated", "flip-flop, gated"),
    ("flop_ungated", "flip-flop, not gated"),
    ("clock_tree", "clock tree"),
    ("clock_gate", "clock gate"),
    ("buffer", "buffer"),
    ("logic", "logic"),
    ("physical", "physical"),
]
KIND_LABEL = dict(KINDS)

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DECIMALS = 3


def log(message):
    print(f"power table: {message}", flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} at {path}")
    with open(path, errors="strict") as source:
        return source.read()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<args>\((?:[^()"]|"[^"]*")*\))
  | (?P<punct>[{};:,])
  | (?P<word>[^\s(){};:,"]+)
  | (?P<bad>.)
""", re.X | re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = False
        self.latch = False
        self.macro = False
        self.clock_gate = False

    def pins(self, direction):
        return [pin for pin, way in self.directions.items() if way == direction]

    def single_function(self):
        inputs = self.pins("input")
        outputs = self.pins("output")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"(!{inputs[0]})"):
            return "inverter"
        return None

    def is_tie(self):
        outputs = self.pins("output")
        return not self.pins("input") and len(outputs) == 1 and self.functions.get(outputs[0]) in ("0", "1")


def unquote(value):
    return value.strip('"').strip()


def group_name(args):
    return unquote(args[1:-1].strip())


def read_liberty(path, cells):
    text = read_text(path, "Liberty file")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise InputError(f"{path}:{line_of(text, match.start())}: cannot parse the Liberty "
                             f"at {match.group()!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start()))

    # Walk the groups
    stack = []
    cell = None
    count = 0
    index = 0
    while index < len(tokens):
        kind, value, position = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else (None, None, None)
        if value == "}":
            if not stack:
                raise InputError(f"{path}:{line_of(text, position)}: unbalanced braces in the Liberty")
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            index += 1
        elif value in (";", ","):
            index += 1
        elif kind in ("word", "string") and following[0] == "args":
            after = tokens[index + 2][1] if index + 2 < len(tokens) else None
            if after == "{":
                name = group_name(following[1])
                stack.append((value, name))
                groups = [group for group, _ in stack]
                if value == "cell" and groups.count("cell") == 1:
                    cell = Cell(name)
                    cells[name] = cell
                    count += 1
                elif cell is not None and "test_cell" not in groups:
                    depth = len(stack) - groups.index("cell") - 1
                    if depth == 1 and value == "ff":
                        cell.flop = True
                    elif depth == 1 and value == "latch":
                        cell.latch = True
                    elif depth == 1 and value == "memory":
                        cell.macro = True
                index += 3
            else:
                index += 2
        elif kind == "word" and following[1] == ":":
            if index + 2 >= len(tokens):
                raise InputError(f"{path}:{line_of(text, position)}: attribute {value} has no value")
            attribute = unquote(tokens[index + 2][1])
            liberty_attribute(cell, stack, value, attribute)
            index += 3
        else:
            raise InputError(f"{path}:{line_of(text, position)}: cannot parse the Liberty at {value!r}")
    if stack:
        raise InputError(f"{path}: the Liberty ends inside group {stack[-1][0]}")
    if not count:
        raise InputError(f"{path}: no cell in the Liberty")
    return count


def liberty_attribute(cell, stack, name, value):
    if cell is None:
        return
    groups = [group for group, _ in stack]
    if "test_cell" in groups:
        return
    depth = len(stack) - groups.index("cell") - 1
    if depth == 0 and name == "clock_gating_integrated_cell":
        cell.clock_gate = True
        return
    if depth < 1 or groups[-1] not in ("pin", "bus", "bundle"):
        return

    # Bus members take the bus's name
    pin = re.sub(r"\[.*\]$", "", stack[-1][1])
    if name == "direction":
        cell.directions[pin] = value
    elif name == "function":
        cell.functions[pin] = value
    elif name == "clock" and value == "true":
        cell.clock_pins.add(pin)


# Netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<bad>.)
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.instances = {}
        self.connections = {}
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}


def verilog_tokens(path, text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise InputError(f"{path}:{line_of(text, match.start())}: cannot parse the netlist "
                             f"at {match.group()!r}")
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "word"
            value = value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


class Statement:
    def __init__(self, netlist, text, tokens):
        self.netlist = netlist
        self.text = text
        self.tokens = tokens
        self.index = 0

    def fail(self, what):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise InputError(f"{self.netlist.path}:{line_of(self.text, position)}: cannot parse the netlist, {what}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("the statement ends early")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def word(self):
        kind, value = self.take()
        if kind != "word":
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # Read one expression as a list of net bits, None for a constant bit
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "constant":
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind != "word":
            self.fail(f"cannot read the expression at {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.netlist.vectors:
            high, low = self.netlist.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]


def read_netlist(path):
    text = read_text(path, "netlist")
    netlist = Netlist(path)
    tokens = verilog_tokens(path, text)

    # Split into statements
    statements = []
    current = []
    for token in tokens:
        if token[1] == "endmodule" and token[0] == "word" and not current:
            statements.append([token])
            continue
        current.append(token)
        if token[1] == ";":
            statements.append(current)
            current = []
    if current:
        raise InputError(f"{path}:{line_of(text, current[0][2])}: the netlist ends inside a statement")

    ended = False
    for tokens in statements:
        statement = Statement(netlist, text, tokens)
        head = statement.peek()
        if ended:
            statement.fail("a second module; the design is read as one flat module")
        if head == "module":
            if netlist.module is not None:
                statement.fail("a module inside a module")
            statement.take()
            netlist.module = statement.word()
            statement.take("(")
            while statement.peek() != ")":
                statement.word()
                if statement.peek() == ",":
                    statement.take(",")
            statement.take(")")
            statement.take(";")
        elif netlist.module is None:
            statement.fail(f"{head!r} outside a module")
        elif head == "endmodule":
            ended = True
        elif head in ("input", "output", "inout", "wire"):
            netlist_declaration(statement, netlist)
        elif head == "assign":
            statement.take()
            left = statement.expression()
            statement.take("=")
            right = statement.expression()
            statement.take(";")
            if len(left) != len(right):
                statement.fail("an assignment of unequal widths")
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    netlist.aliases.setdefault(one, set()).add(other)
                    netlist.aliases.setdefault(other, set()).add(one)
        else:
            netlist_instance(statement, netlist)
    if netlist.module is None:
        raise InputError(f"{path}: no module in the netlist")
    if not ended:
        raise InputError(f"{path}: the netlist has no endmodule")
    return netlist


def netlist_declaration(statement, netlist):
    _, direction = statement.take()
    if statement.peek() == "wire":
        statement.take()
    bounds = statement.range()
    names = [statement.word()]
    while statement.peek() == ",":
        statement.take(",")
        names.append(statement.word())
    statement.take(";")
    for name in names:
        if bounds:
            netlist.vectors[name] = bounds
            high, low = bounds
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits = [name]
        if direction in ("input", "inout"):
            netlist.inputs.update(bits)
        if direction in ("output", "inout"):
            netlist.outputs.update(bits)


def netlist_instance(statement, netlist):
    cell = statement.word()
    if statement.peek() == "#":
        statement.fail("parameters on an instance; a gate-level netlist has none")
    name = statement.word()
    statement.take("(")
    pins = []
    if statement.peek() != ")":
        while True:
            if statement.peek() != ".":
                statement.fail("a connection by position; only connections by name are read")
            statement.take(".")
            pin = statement.word()
            statement.take("(")
            bits = [] if statement.peek() == ")" else statement.expression()
            statement.take(")")
            pins.append((pin, bits))
            if statement.peek() == ",":
                statement.take(",")
                continue
            break
    statement.take(")")
    statement.take(";")
    if statement.index != len(statement.tokens):
        statement.fail("text after the instance")
    if name in netlist.instances:
        statement.fail(f"instance {name} twice in the netlist")
    netlist.instances[name] = cell
    netlist.connections[name] = pins


# Power report

def read_power(path):
    text = read_text(path, "power report")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}:1: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: cannot parse the line, {len(fields)} fields: {line[:120]!r}")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse the line, a field is not a number: {line[:120]!r}")
        values = (internal, switching, leakage, total)
        if not instance or not cell or not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: cannot parse the line: {line[:120]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
            raise InputError(f"{path}:{number}: the parts of {instance} do not add up to its total")
        if instance in rows:
            raise InputError(f"{path}:{number}: instance {instance} twice in the power report")
        rows[instance] = (cell, total * 1000.0)
    if not rows:
        raise InputError(f"{path}: no instance in the power report")
    return rows


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.root = {}
        self.build()

    def canonical(self, net):
        return self.alias_root.get(net, net)

    def build(self):
        netlist = self.netlist

        # Merge nets joined by assignments
        self.alias_root = {}
        for net in netlist.aliases:
            if net in self.alias_root:
                continue
            group = {net}
            pending = [net]
            while pending:
                for other in netlist.aliases.get(pending.pop(), ()):
                    if other not in group:
                        group.add(other)
                        pending.append(other)
            root = min(group)
            for member in group:
                self.alias_root[member] = root

        for port in netlist.inputs:
            self.drivers[self.canonical(port)].append(("port", port))
        for port in netlist.outputs:
            self.loads[self.canonical(port)].append(("port", port))
        for name, pins in netlist.connections.items():
            cell = self.cells.get(netlist.instances[name])
            if cell is None:
                raise InputError(f"{netlist.path}: cell {netlist.instances[name]} of {name} is in no Liberty file")
            inputs = []
            outputs = []
            for pin, bits in pins:
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"{netlist.path}: pin {pin} of {name} is not a pin of {cell.name} "
                                     "in the Liberty")
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.canonical(bit)
                    if direction == "output":
                        self.drivers[net].append(("instance", name))
                        outputs.append((pin, net))
                    elif direction == "input":
                        self.loads[net].append(("instance", name))
                        inputs.append((pin, net))
                    else:
                        raise InputError(f"{netlist.path}: pin {pin} of {name} is {direction}, "
                                         "which the table does not trace")
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def cell(self, name):
        return self.cells[self.netlist.instances[name]]

    def driver(self, net, what):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise InputError(f"{self.netlist.path}: net {net} at {what} has {len(drivers)} drivers")
        return drivers[0]

    # Trace every clock pin back to its port or clock gate
    def trace_clocks(self):
        tree = {}
        net_root = {}
        for name, inputs in self.inputs.items():
            cell = self.cell(name)
            for pin, net in inputs:
                if pin in cell.clock_pins:
                    self.root[(name, pin)] = self.clock_root(net, f"{name}/{pin}", net_root, tree)
        return tree

    def clock_root(self, net, what, net_root, tree):
        path = []
        while net not in net_root:
            kind, source = self.driver(net, what)
            if kind == "port":
                root = ("port", source)
                break
            cell = self.cell(source)
            if cell.clock_gate:
                root = ("gate", source)
                break
            if cell.is_tie():
                root = ("constant", source)
                break
            if cell.single_function() is None:
                raise InputError(f"{self.netlist.path}: the clock at {what} comes from {source} ({cell.name}), "
                                 "which is neither a port, a clock gate, a buffer nor an inverter")
            path.append((net, source))
            net = self.inputs[source][0][1]
        else:
            root = net_root[net]
        for step, source in path:
            net_root[step] = root
            tree[source] = root
        net_root[net] = root
        return root


# Give each pending instance the unit that most of its neighbors have
# Pending neighbors are resolved first, depth first. Each result holds the unit
# and the votes, or None where no neighbor has a unit.
def resolve(pending, seeds, neighbors):
    result = {}
    state = {}
    for start in pending:
        if start in state:
            continue
        state[start] = 1
        stack = [(start, iter(neighbors(start)))]
        while stack:
            node, remaining = stack[-1]
            descended = False
            for other in remaining:
                if other in pending and other not in state:
                    state[other] = 1
                    stack.append((other, iter(neighbors(other))))
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            votes = Counter()
            for other in neighbors(node):
                unit = seeds.get(other) or (result.get(other) or (None,))[0]
                if unit:
                    votes[unit] += 1
            result[node] = (pick(votes), votes) if votes else None
            state[node] = 2
    return result


def pick(votes):
    best = max(votes.values())
    return min((ROWS.index(unit), unit) for unit, count in votes.items() if count == best)[1]


def unit_by_name(label, name):
    if name.startswith("scan_lockup_"):
        return "scan lockups"
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    for row, pattern in UNIT_PATTERN:
        if pattern.match(head):
            return row
    raise InputError(f"{label}: instance {name} is under {head}, which is no unit of the table")


# Place every instance of one run in a unit and a kind
def place_run(label, power, netlist, cells):
    log(f"{label}: {len(power)} instances in the power report, {len(netlist.instances)} in the netlist")

    # Match the report with the netlist
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise InputError(f"{label}: {len(missing)} instances of the netlist are not in the power report, "
                         f"first {missing[0]}")
    physical = set()
    for name, (cell_name, _) in power.items():
        if name in netlist.instances:
            if netlist.instances[name] != cell_name:
                raise InputError(f"{label}: {name} is {cell_name} in the power report and "
                                 f"{netlist.instances[name]} in the netlist")
            if cell_name in cells and not cells[cell_name].pins("output"):
                physical.add(name)
            continue
        cell = cells.get(cell_name)
        if cell is None:
            raise InputError(f"{label}: {name} of the power report is not in the netlist, "
                             f"and its cell {cell_name} is in no Liberty file")
        if cell.pins("output"):
            raise InputError(f"{label}: {name} ({cell_name}) of the power report is not in the netlist")
        physical.add(name)
    log(f"{label}: {len(physical)} physical cells (fill, antenna diodes) with no output")

    design = Design(netlist, cells)
    tree = design.trace_clocks()
    roots = Counter(root[0] for root in design.root.values())
    log(f"{label}: traced {len(design.root)} clock pins: "
        + ", ".join(f"{count} from a {kind}" for kind, count in sorted(roots.items()))
        + f"; {len(tree)} buffers and inverters on clock nets")

    # Kind of each instance
    kinds = {}
    for name in power:
        if name in physical:
            kinds[name] = "physical"
            continue
        cell = design.cell(name)
        if cell.macro:
            kinds[name] = "macro"
        elif cell.clock_gate:
            kinds[name] = "clock_gate"
        elif cell.flop or cell.latch:
            clock_pins = [pin for pin, _ in design.inputs[name] if pin in cell.clock_pins]
            if len(clock_pins) != 1:
                raise InputError(f"{label}: {name} ({cell.name}) has {len(clock_pins)} connected clock pins")
            root = design.root[(name, clock_pins[0])]
            kinds[name] = "flop_gated" if root[0] == "gate" else "flop_ungated"
        elif name in tree:
            kinds[name] = "clock_tree"
        elif cell.single_function() == "buffer":
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"

    # Units by clock or by name
    # A gated clock's buffers wait for the unit of their clock gate.
    units = {}
    for name in power:
        if kinds[name] == "physical":
            units[name] = "physical cells"
        elif name in tree:
            kind, root = tree[name]
            if kind == "constant":
                raise InputError(f"{label}: clock buffer {name} carries the constant of {root}")
            if kind == "port":
                if root not in CLOCK_PORTS:
                    raise InputError(f"{label}: clock buffer {name} carries {root}, which is no clock of the table")
                units[name] = f"{root} tree"
        else:
            unit = unit_by_name(label, name)
            if unit not in ("spares", "scan lockups") and design.cell(name).is_tie():
                unit = "ties"
            if unit is not None:
                units[name] = unit
    log(f"{label}: {len(units)} instances placed by clock or by name")

    # Units by the cells driven, then by the drivers
    def fanout(name):
        for _, net in design.outputs.get(name, ()):
            for kind, load in design.loads.get(net, ()):
                if kind == "instance" and load not in physical:
                    yield load

    def fanin(name):
        for _, net in design.inputs.get(name, ()):
            for kind, source in design.drivers.get(net, ()):
                if kind == "instance":
                    yield source

    pending = {name for name in power if name not in units}
    by_loads = resolve(pending, units, fanout)
    mixed = 0
    mixed_power = 0.0
    for name, found in by_loads.items():
        if found:
            units[name] = found[0]
            if len(found[1]) > 1:
                mixed += 1
                mixed_power += power[name][1]
    left = {name for name in pending if name not in units}
    by_drivers = resolve(left, units, fanin)
    for name, found in by_drivers.items():
        if found:
            units[name] = found[0]
    unplaced = sorted(name for name in pending if name not in units)
    if unplaced:
        raise InputError(f"{label}: cannot place {len(unplaced)} instances in a unit, "
                         f"first {unplaced[0]} ({power[unplaced[0]][0]})")
    log(f"{label}: {len(pending) - len(left)} instances placed by the cells they drive "
        f"({mixed} of them, {mixed_power:.3f} mW, drive more than one unit and went to the one with most loads), "
        f"{len(left)} by their drivers")

    # Gated clock trees go with their clock gate
    moved = 0
    for name, (kind, root) in tree.items():
        if kind == "gate":
            units[name] = units[root]
            moved += 1
    log(f"{label}: {moved} buffers of gated clocks placed with their clock gates")
    return units, kinds, (mixed, mixed_power)


# Flip-flop groups

def register_group(name, unit):
    if unit == "spares":
        return "spare flip-flops"
    if unit == "scan lockups":
        return "scan lockup latches"
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


class Run:
    def __init__(self, label, power_path, netlist_path):
        self.label = label
        self.power_path = power_path
        self.netlist_path = netlist_path


def measure(run, cells):
    log(f"{run.label}: reading {run.power_path}")
    power = read_power(run.power_path)
    log(f"{run.label}: reading {run.netlist_path}")
    netlist = read_netlist(run.netlist_path)
    units, kinds, (run.mixed, run.mixed_power) = place_run(run.label, power, netlist, cells)

    run.table = defaultdict(float)
    run.total = 0.0
    for name, (_, value) in power.items():
        run.table[(units[name], kinds[name])] += value
        run.total += value
    run.file_total = math.fsum(value for _, value in power.values())

    run.flops = Counter()
    run.latches = Counter()
    groups = defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind not in ("flop_gated", "flop_ungated"):
            continue
        if cells[power[name][0]].latch:
            run.latches[kind] += 1
        else:
            run.flops[kind] += 1
        if kind == "flop_ungated":
            group = groups[(units[name], register_group(name, units[name]))]
            group[0] += 1
            group[1] += power[name][1]
    run.groups = sorted(((value, count, unit, group) for (unit, group), (count, value) in groups.items()),
                        reverse=True)

    # Totals against the report
    check_totals(run)
    return run


def check_totals(run):
    rounded = sum(round(value, DECIMALS) for value in run.table.values())
    allowance = 0.5 * 10 ** -DECIMALS * len(run.table) + 1e-9
    if abs(run.total - run.file_total) > 1e-9 * max(1.0, abs(run.file_total)):
        raise InputError(f"{run.label}: the table adds up to {run.total:.6f} mW, "
                         f"the report to {run.file_total:.6f} mW")
    if abs(rounded - run.file_total) > allowance:
        raise InputError(f"{run.label}: the rounded table adds up to {rounded:.3f} mW, "
                         f"the report to {run.file_total:.3f} mW")
    log(f"{run.label}: the table adds up to {run.total:.3f} mW, equal to the report's {run.file_total:.3f} mW")

    # The sign-off report beside the power folder gives the same total
    summary = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(run.power_path))), "report.json")
    if not os.path.isfile(summary):
        log(f"{run.label}: no sign-off report at {summary}, so the total is held to the power report alone")
        return
    try:
        with open(summary) as source:
            figure = json.load(source)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError):
        raise InputError(f"{run.label}: {summary} gives no power_mw figure")
    if abs(float(figure) - run.file_total) > 0.5 * 10 ** -DECIMALS:
        raise InputError(f"{run.label}: {summary} gives {float(figure):.3f} mW, the power report adds up to "
                         f"{run.file_total:.3f} mW, so they come from different runs")
    log(f"{run.label}: equal to the sign-off figure of {float(figure):.3f} mW in {summary}")


# Output

def milliwatts(value):
    # Keep the antenna diodes' small negative sums from showing as -0.000
    if round(value, DECIMALS) == 0:
        value = 0.0
    return f"{value:.{DECIMALS}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for field in row[1:]:
            lines.append(f"     - {field}")
    lines.append("")
    return lines


def used_rows(runs):
    return [row for row in ROWS if any(unit == row for run in runs for unit, _ in run.table)]


def used_kinds(runs):
    return [kind for kind, _ in KINDS if any(one == kind for run in runs for _, one in run.table)]


def unit_total(run, row):
    return sum(value for (unit, _), value in run.table.items() if unit == row)


def kind_total(run, kind):
    return sum(value for (_, one), value in run.table.items() if one == kind)


def write_rst(path, runs, group_count):
    labels = [run.label for run in runs]
    rows = used_rows(runs)
    kinds = used_kinds(runs)
    lines = [
        "Buffers are the non-inverting buffers and delay cells on data nets. The clock tree holds the",
        "buffers and inverters on clock nets, and a gated clock's tree is counted in the unit of its clock",
        "gate. Cells without a unit in their names are counted in the unit that most of their loads belong",
        "to, through other such cells, or else in that of their drivers.",
        "",
    ]
    for run in runs:
        lines.append(f"In {run.label}, {run.mixed:,} such cells ({milliwatts(run.mixed_power)} mW) "
                     "drive more than one unit.")
    lines.append("")

    # By unit and by kind, every run
    body = [[row] + [milliwatts(unit_total(run, row)) for run in runs] for row in rows]
    body.append(["total"] + [milliwatts(run.total) for run in runs])
    lines += list_table("Power by unit (mW)", ["Unit"] + labels, body)
    body = [[KIND_LABEL[kind]] + [milliwatts(kind_total(run, kind)) for run in runs] for kind in kinds]
    body.append(["total"] + [milliwatts(run.total) for run in runs])
    lines += list_table("Power by kind (mW)", ["Kind"] + labels, body)

    # Unit by kind, each run
    for run in runs:
        body = []
        for row in rows:
            if not any(unit == row for unit, _ in run.table):
                continue
            body.append([row] + [milliwatts(run.table.get((row, kind), 0.0)) for kind in kinds]
                        + [milliwatts(unit_total(run, row))])
        body.append(["total"] + [milliwatts(kind_total(run, kind)) for kind in kinds] + [milliwatts(run.total)])
        lines += list_table(f"Power of {run.label} by unit and kind (mW)",
                            ["Unit"] + [KIND_LABEL[kind] for kind in kinds] + ["total"], body)

    # Flip-flops and the largest ungated groups
    body = []
    for kind in ("flop_gated", "flop_ungated"):
        body.append([KIND_LABEL[kind]] + [f"{run.flops[kind]:,}" for run in runs])
    for kind in ("flop_gated", "flop_ungated"):
        body.append([f"latch, {KIND_LABEL[kind].split(', ')[1]}"] + [f"{run.latches[kind]:,}" for run in runs])
    lines += list_table("Flip-flops and latches by kind", ["Kind"] + labels, body)
    for run in runs:
        body = [[group, unit, f"{count:,}", milliwatts(value)]
                for value, count, unit, group in run.groups[:group_count]]
        lines += list_table(f"Largest groups of flip-flops without a clock gate, {run.label}",
                            ["Register", "Unit", "Flip-flops", "mW"], body)
    with open(path, "w") as output:
        output.write("\n".join(lines))


def write_tsv(path, runs):
    rows = used_rows(runs)
    kinds = used_kinds(runs)
    lines = ["\t".join(["unit", "kind"] + [run.label for run in runs])]
    for row in rows:
        for kind in kinds:
            if any((row, kind) in run.table for run in runs):
                values = [milliwatts(run.table.get((row, kind), 0.0)) for run in runs]
                lines.append("\t".join([row, kind] + values))
    for row in rows:
        lines.append("\t".join([row, "all"] + [milliwatts(unit_total(run, row)) for run in runs]))
    for kind in kinds:
        lines.append("\t".join(["all", kind] + [milliwatts(kind_total(run, kind)) for run in runs]))
    lines.append("\t".join(["all", "all"] + [milliwatts(run.total) for run in runs]))
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def print_summary(runs, group_count):
    width = max(12, max(len(run.label) for run in runs) + 2)
    labels = "".join(f"{run.label:>{width}}" for run in runs)
    print(f"\n{'unit (mW)':<22}{labels}")
    for row in used_rows(runs):
        print(f"{row:<22}" + "".join(f"{milliwatts(unit_total(run, row)):>{width}}" for run in runs))
    print(f"{'total':<22}" + "".join(f"{milliwatts(run.total):>{width}}" for run in runs))
    print(f"\n{'kind (mW)':<22}{labels}")
    for kind in used_kinds(runs):
        values = [milliwatts(kind_total(run, kind)) for run in runs]
        print(f"{KIND_LABEL[kind]:<22}" + "".join(f"{value:>{width}}" for value in values))
    print(f"\n{'flip-flops':<22}{labels}")
    for kind in ("flop_gated", "flop_ungated"):
        print(f"{KIND_LABEL[kind]:<22}" + "".join(f"{run.flops[kind]:>{width},}" for run in runs))
    for kind in ("flop_gated", "flop_ungated"):
        label = f"latch, {KIND_LABEL[kind].split(', ')[1]}"
        print(f"{label:<22}" + "".join(f"{run.latches[kind]:>{width},}" for run in runs))
    for run in runs:
        print(f"\nlargest groups of flip-flops without a clock gate, {run.label}")
        print(f"{'register':<48}{'unit':<16}{'flops':>7}{'mW':>9}")
        for value, count, unit, group in run.groups[:group_count]:
            print(f"{group:<48}{unit:<16}{count:>7}{milliwatts(value):>9}")
    print()


def parse_run(text):
    parts = text.split("=")
    if len(parts) != 3 or not all(parts):
        raise InputError(f"--run {text}: expected LABEL=INSTANCES_TSV=NETLIST")
    return Run(*parts)


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by unit and kind, from sign-off's "
                                                 "per-instance power report and the layout's netlist.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=INSTANCES_TSV=NETLIST")
    parser.add_argument("--liberty", action="append", required=True, metavar="LIB",
                        help="Liberty of every cell in the netlists")
    parser.add_argument("--out", required=True, metavar="STEM", help="writes STEM.rst and STEM.tsv")
    parser.add_argument("--groups", type=int, default=20, help="ungated flip-flop groups to list")
    arguments = parser.parse_args()

    try:
        runs = [parse_run(text) for text in arguments.run]
        labels = [run.label for run in runs]
        if len(set(labels)) != len(labels):
            raise InputError(f"two runs have the same label: {' '.join(labels)}")

        # Read the libraries
        cells = {}
        for path in arguments.liberty:
            count = read_liberty(path, cells)
            log(f"read {count} cells from {path}")

        for run in runs:
            measure(run, cells)

        # Write the tables
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        write_rst(arguments.out + ".rst", runs, arguments.groups)
        write_tsv(arguments.out + ".tsv", runs)
        print_summary(runs, arguments.groups)
        log(f"wrote {arguments.out}.rst and {arguments.out}.tsv")
    except InputError as error:
        log(f"FAIL: {error}")
        return 1
    except Exception as error:
        log(f"FAIL: {type(error).__name__}: {error}")
        raise
    return 0


if __name__ == "__main__":
    sys.exit(main())
