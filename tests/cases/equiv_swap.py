#!/usr/bin/env python3
"""Netlist with one gate's inputs swapped."""

import re
import sys

CELL = "sg13g2_nand2b_1"
PINS = ("A_N", "B")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_swap.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Find the first such gate with two different inputs
    instance = re.compile(r"\b" + CELL + r"\s+(\S+)\s*\((.*?)\)\s*;", re.S)
    for match in instance.finditer(text):
        connections = match.group(2)
        nets = [re.search(r"\." + pin + r"\s*\(([^()]*)\)", connections) for pin in PINS]
        if all(nets) and nets[0].group(1).strip() != nets[1].group(1).strip():
            break
    else:
        sys.exit(f"equiv_swap: no {CELL} with two different inputs")

    # Swap the two input nets
    first, second = sorted(nets, key=lambda net: net.start(1))
    swapped = (connections[:first.start(1)] + second.group(1) + connections[first.end(1):second.start(1)]
               + first.group(1) + connections[second.end(1):])
    text = text[:match.start(2)] + swapped + text[match.end(2):]
    print(f"equiv_swap: swapped {PINS[0]} and {PINS[1]} of {match.group(1)} ({CELL})")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
