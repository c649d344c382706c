#!/usr/bin/env python3
"""Netlist with one cell turned into a banned one."""

import re
import sys

# An sg13g2_a21oi_1 becomes the banned sg13g2_a22oi_1; the check reads cell
# names only, so the pins may stay as they are
CELL = "sg13g2_a21oi_1"
BANNED = "sg13g2_a22oi_1"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: banned_insert.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Change the middle one of its instances
    found = list(re.finditer(r"^(\s*)" + CELL + r"(\s+\S+\s*\()", text, re.M))
    if not found:
        sys.exit(f"banned_insert: no {CELL} in {sys.argv[1]}")
    chosen = found[len(found) // 2]
    text = text[:chosen.start()] + chosen.group(1) + BANNED + chosen.group(2) + text[chosen.end():]
    print(f"banned_insert: {chosen.group(2).strip(' (')} is now an {BANNED}")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
