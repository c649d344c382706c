#!/usr/bin/env python3
"""Routed DEF with the places of two pins on one edge swapped.

The PINS section's placements of smp_data[0] and smp_data[1] trade places,
so that their order along the south edge is reversed.
"""
import sys

FIRST, SECOND = "smp_data[0]", "smp_data[1]"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_pin_swap.py ROUTED.def OUTPUT")
    lines = open(sys.argv[1]).readlines()
    places = {}
    current = None
    in_pins = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[:1] == ["-"]:
            current = words[1]
        elif in_pins and current in (FIRST, SECOND) and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
            places[current] = number
    if set(places) != {FIRST, SECOND}:
        sys.exit(f"def_pin_swap: no placed pins {FIRST} and {SECOND}")
    a, b = places[FIRST], places[SECOND]
    lines[a], lines[b] = lines[b], lines[a]
    open(sys.argv[2], "w").writelines(lines)
    print(f"def_pin_swap: swapped the places of {FIRST} and {SECOND}")


if __name__ == "__main__":
    main()
