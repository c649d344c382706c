#!/usr/bin/env python3
"""Copy of a netlist with the reset cut from the s_axil_rvalid flop."""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
RESET_SOURCE = "lite_reset_sync.bypass"
PORT = "s_axil_rvalid"


def plain(name):
    return name.strip().lstrip("\\").strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_cut.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Read the instances with the place of each connection
    instances = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            net = plain(pin.group(2))
            pins[pin.group(1)] = (net, match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            if pin.group(1) in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
        instances[name] = (cell, pins)

    # Find the flop behind the port's buffers and inverters
    net = PORT
    while net in drivers and "SCD" not in instances[drivers[net]][1]:
        cell, pins = instances[drivers[net]]
        if set(pins) not in ({"A", "X"}, {"A", "Y"}):
            sys.exit(f"reset_cut: {PORT} is driven through {cell} {drivers[net]}")
        net = pins["A"][0]
    if net not in drivers:
        sys.exit(f"reset_cut: no flop drives {PORT}")
    flop = drivers[net]

    # Follow the reset through buffers and inverters, noting its level at rest
    if RESET_SOURCE not in instances:
        sys.exit(f"reset_cut: no instance {RESET_SOURCE}")
    idle = {}
    pending = [(instances[RESET_SOURCE][1]["X"][0], 1)]
    while pending:
        net, level = pending.pop()
        idle[net] = level
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if set(pins) == {"A", "X"}:
                pending.append((pins["X"][0], level))
            elif set(pins) == {"A", "Y"}:
                pending.append((pins["Y"][0], 1 - level))

    # Find the reset's pins in the logic in front of the flop's D pin
    cuts = []
    visited = set()
    pending = [instances[flop][1]["D"][0]]
    while pending:
        net = pending.pop()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        cell, pins = instances[drivers[net]]
        if {"CLK", "GATE", "GATE_N"} & set(pins) or not cell.startswith("sg13g2_"):
            continue
        for pin, (source, start, end) in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in idle:
                cuts.append((start, end, drivers[net], cell, pin, idle[source]))
            else:
                pending.append(source)
    if not cuts:
        sys.exit(f"reset_cut: the reset reaches no gate in front of {flop}")

    # Tie those pins to the reset's level at rest
    for start, end, name, cell, pin, level in sorted(cuts, reverse=True):
        text = text[:start] + f"1'b{level}" + text[end:]
        print(f"reset_cut: tied pin {pin} of {cell} {name} to {level}")
    print(f"reset_cut: cut the reset from {flop}, which drives {PORT}, in a copy of {sys.argv[1]}")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
