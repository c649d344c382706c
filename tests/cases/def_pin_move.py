#!/usr/bin/env python3
"""Routed DEF with one pin moved along its edge."""

import re
import sys

PIN = "smp_valid"
STEP = 480


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_pin_move.py ROUTED.def OUTPUT")
    moved = False
    current = None
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as result:
        for line in source:
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1]
            elif current == PIN and not moved and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                line = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + STEP} ", line, count=1)
                moved = True
            result.write(line)
    if not moved:
        sys.exit(f"def_pin_move: no placed pin {PIN}")
    print(f"def_pin_move: moved {PIN} by {STEP} database units")


if __name__ == "__main__":
    main()
