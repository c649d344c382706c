#!/usr/bin/env python3
"""Scan chains traced through a netlist."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"scan_chains: {message}")
    print(f"check scan_chains: FAIL ({message})")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_cells(path):
    """Input and output pins of every cell in the kit's Verilog models."""
    cells = {}
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        pins = {"input": set(), "output": set()}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            pins[direction].update(pin.strip() for pin in names.split(","))
        cells[name] = pins
    return cells


def read_netlist(path, cells):
    """Driver of every net, as instance, cell and pins."""
    with open(path) as source:
        text = source.read()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        fail(f"no module found in {path}")
    body = text[header.end():]

    drivers = {}
    flops = 0
    for lhs, rhs in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        drivers[plain(lhs)] = ("assign", "assign", {"A": plain(rhs)})
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell not in cells:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        if "SCD" in pins:
            flops += 1
        for pin, net in pins.items():
            if pin in cells[cell]["output"] and net:
                drivers[net] = (plain(name), cell, pins)
    return drivers, flops


def trace(chain, drivers, cells, taken):
    """Walk from scan_out back to scan_in, listing flops from the input on."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    lockups = 0
    buffers = 0
    inversions = 0
    visited = set()
    while net != start:
        if net in visited:
            fail(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net.startswith("scan_in["):
            fail(f"chain {chain} starts at {net}")
        if net not in drivers:
            fail(f"chain {chain} stops at net {net}, which has no driver")
        name, cell, pins = drivers[net]
        if cell == "assign":
            net = pins["A"]
            continue
        inputs = cells[cell]["input"]
        if "SCD" in inputs:
            if name in taken:
                fail(f"flop {name} sits in chains {taken[name]} and {chain}")
            taken[name] = chain
            flops.append(name)
            net = pins.get("SCD", "")
        elif {"D", "GATE_N"} <= inputs:
            lockups += 1
            net = pins.get("D", "")
        elif inputs == {"A"} and "X" in pins:
            buffers += 1
            net = pins["A"]
        elif inputs == {"A"} and "Y" in pins:
            inversions += 1
            net = pins["A"]
        else:
            fail(f"chain {chain} passes through {cell} {name}")
    if inversions % 2:
        fail(f"chain {chain} inverts, through {inversions} inverters")
    flops.reverse()
    print(f"scan_chains: chain {chain}: {len(flops)} flops, {lockups} lockup latches, "
          f"{buffers + inversions} buffers and inverters")
    return flops, lockups


def read_report(path):
    """Chains of a report: chain, length, lockups, first and last flop."""
    chains = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
                fail(f"cannot read the line '{line.strip()}' of {path}")
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3].replace("\\", ""),
                                      fields[4].replace("\\", ""))
    return chains


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--expect", help="chain report that the netlist must match")
    parser.add_argument("--out", required=True, help="chain report written from the netlist")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.cells, arguments.expect):
        if path and not os.path.isfile(path):
            fail(f"no file at {path}")

    cells = read_cells(arguments.cells)
    if not cells:
        fail(f"no cell models in {arguments.cells}")
    drivers, scan_flops = read_netlist(arguments.netlist, cells)
    print(f"scan_chains: {scan_flops} scan flops in {arguments.netlist}")

    # Trace every chain
    taken = {}
    traced = {}
    for chain in range(arguments.chains):
        flops, lockups = trace(chain, drivers, cells, taken)
        if not flops:
            fail(f"chain {chain} holds no flop")
        traced[chain] = (len(flops), lockups, flops[0], flops[-1])
    with open(arguments.out, "w") as report:
        report.write(f"# chain length lockups first last, traced through {arguments.netlist}\n")
        for chain, (length, lockups, first, last) in traced.items():
            report.write(f"{chain} {length} {lockups} {escaped(first)} {escaped(last)}\n")
    if len(taken) != scan_flops:
        fail(f"the chains hold {len(taken)} of {scan_flops} scan flops")

    # Compare with the expected report
    latches = sum(lockups for _, lockups, _, _ in traced.values())
    summary = f"{arguments.chains} chains, {scan_flops} scan flops, {latches} lockup latches"
    if arguments.expect:
        expected = read_report(arguments.expect)
        if sorted(expected) != sorted(traced):
            fail(f"{arguments.expect} lists chains {sorted(expected)}")
        differ = 0
        for chain, fields in traced.items():
            if fields != expected[chain]:
                differ += 1
                print(f"scan_chains: chain {chain} is {fields[0]} flops, {fields[1]} lockups, "
                      f"{fields[2]} to {fields[3]}; expected {expected[chain][0]} flops, "
                      f"{expected[chain][1]} lockups, {expected[chain][2]} to {expected[chain][3]}")
        if differ:
            fail(f"{differ} of {arguments.chains} chains differ from {arguments.expect}")
        summary += f", as in {arguments.expect}"
    print(f"check scan_chains: PASS ({summary})")


if __name__ == "__main__":
    main()
