#!/usr/bin/env python3
"""Scan enable of clock gates"""

import argparse
import os
import re
import sys

GATE = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.S | re.X)


class Unparsed(Exception):
    pass


def fail(message):
    print(f"check gate_scan_enable: FAIL ({message})")
    sys.exit(1)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            want = f"'{expected}'" if expected else "more"
            raise Unparsed(f"line {token[2]}: expected {want}, found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise Unparsed(f"line {token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def skip_range(self):
        if self.peek()[1] == "[":
            while self.take()[1] != "]":
                pass

    def reference(self):
        """Nets of an expression: a name with a bit, a constant, or a concatenation."""
        token = self.peek()
        if token[1] == "{":
            self.take()
            nets = self.reference()
            while self.peek()[1] == ",":
                self.take()
                nets += self.reference()
            self.take("}")
            return nets
        if token[0] in ("constant", "number"):
            self.take()
            return [token[1]]
        net = self.name()
        if self.peek()[1] == "[":
            self.take()
            first = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                self.take()
                self.take("]")
                return [f"{net}[{first}:]"]
            self.take("]")
            net = f"{net}[{first}]"
        return [net]


def read_netlist(path):
    """Ports, assignments and instances of a flat netlist."""
    with open(path) as source:
        parser = Parser(tokenize(source.read()))
    inputs = set()
    assigns = []
    instances = []
    modules = 0
    while parser.peek()[0] != "end":
        parser.take("module")
        modules += 1
        if modules > 1:
            raise Unparsed(f"line {parser.peek()[2]}: a second module, where a flat netlist has one")
        parser.name()
        parser.take("(")
        while parser.take()[1] != ")":
            pass
        parser.take(";")
        while parser.peek()[1] != "endmodule":
            keyword = parser.peek()[1]
            if keyword in DECLARATIONS:
                parser.take()
                parser.skip_range()
                names = [parser.name()]
                while parser.peek()[1] == ",":
                    parser.take()
                    names.append(parser.name())
                parser.take(";")
                if keyword == "input":
                    inputs.update(names)
            elif keyword == "assign":
                parser.take()
                targets = parser.reference()
                parser.take("=")
                sources = parser.reference()
                parser.take(";")
                if len(targets) != len(sources):
                    raise Unparsed(f"line {parser.peek()[2]}: an assignment of unequal widths")
                assigns += zip(targets, sources)
            else:
                line = parser.peek()[2]
                cell = parser.name()
                name = parser.name()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    pins[pin] = parser.reference() if parser.peek()[1] != ")" else []
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take()
                parser.take(")")
                parser.take(";")
                instances.append((cell, name, pins, line))
        parser.take("endmodule")
    if modules == 0:
        raise Unparsed("no module")
    return inputs, assigns, instances


def index_drivers(assigns, instances):
    """Every source that drives a net: an assignment or an output pin."""
    drivers = {}
    for target, source in assigns:
        drivers.setdefault(target, []).append(("assign", source, None))
    for cell, name, pins, _ in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and len(nets) == 1:
                drivers.setdefault(nets[0], []).append((cell, name, pins))
    return drivers


def trace(net, port, inputs, drivers):
    """Walk back from a scan enable to the port; return the stages passed, or why not."""
    stages = 0
    inversions = 0
    seen = set()
    while True:
        if net == port:
            if inversions % 2:
                return None, f"reaches {port} through {inversions} inverters"
            return stages, None
        if net in seen:
            return None, f"loops at net {net}"
        seen.add(net)
        if "'" in net or net.isdigit():
            return None, f"is tied to the constant {net}"
        if net in inputs:
            return None, f"comes from the port {net}"
        found = drivers.get(net, [])
        if not found:
            return None, f"stops at net {net}, which has no driver known to the check"
        if len(found) > 1:
            return None, f"stops at net {net}, which has {len(found)} drivers"
        cell, name, pins = found[0]
        if cell == "assign":
            net = name
            continue
        if BUFFER.match(cell) and len(pins.get("A", [])) == 1:
            net = pins["A"][0]
        elif INVERTER.match(cell) and len(pins.get("A", [])) == 1:
            inversions += 1
            net = pins["A"][0]
        else:
            return None, f"is driven by {cell} {name} (net {net})"
        stages += 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan enable of every clock gate in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en", help="scan enable port")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        fail(f"no file at {arguments.netlist}")

    # Read the netlist
    try:
        inputs, assigns, instances = read_netlist(arguments.netlist)
    except Unparsed as error:
        fail(f"cannot read {arguments.netlist}, {error}")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {arguments.netlist}, {error}")
    print(f"gate_scan_enable: {len(instances)} instances in {arguments.netlist}")
    if arguments.port not in inputs:
        fail(f"no input port {arguments.port}")
    drivers = index_drivers(assigns, instances)

    # Trace every gate
    gates = [(name, pins, line) for cell, name, pins, line in instances if GATE.match(cell)]
    if not gates:
        fail("no clock gates found")
    misses = []
    deepest = 0
    for name, pins, line in gates:
        nets = pins.get("SCE", [])
        if len(nets) != 1:
            misses.append(f"{name} (line {line}) has no scan enable connected")
            continue
        stages, reason = trace(nets[0], arguments.port, inputs, drivers)
        if reason:
            misses.append(f"{name} (line {line}) scan enable {reason}")
        else:
            deepest = max(deepest, stages)
    print(f"gate_scan_enable: {len(gates)} clock gates checked, "
          f"{len(gates) - len(misses)} reach {arguments.port} through at most {deepest} buffers")

    # Report the verdict
    for miss in misses:
        print(f"gate_scan_enable: {miss}")
    if misses:
        print(f"check gate_scan_enable: FAIL ({len(misses)} of {len(gates)} gates not on {arguments.port})")
        sys.exit(1)
    print(f"check gate_scan_enable: PASS ({len(gates)} gates, all on {arguments.port})")


if __name__ == "__main__":
    main()
