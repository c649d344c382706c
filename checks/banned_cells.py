#!/usr/bin/env python3
"""Banned cells in a netlist"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: banned_cells.py NETLIST DONT_USE_LIST")
    netlist, dont_use = sys.argv[1:]
    try:
        banned = {line.strip() for line in open(dont_use) if line.strip() and not line.startswith("#")}
        text = open(netlist).read()
    except OSError as error:
        print(f"check banned_cells: FAIL (cannot read {error.filename})")
        sys.exit(1)
    if not banned:
        print(f"check banned_cells: FAIL (no cells listed in {dont_use})")
        sys.exit(1)
    print(f"banned: {netlist}, {len(banned)} banned cells: {' '.join(sorted(banned))}")

    # Count every instance by its cell
    # Statements end at semicolons; an instance is a cell name, an instance
    # name and an opening parenthesis.
    instances = 0
    found = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances += 1
        if match.group(1) in banned:
            found.setdefault(match.group(1), []).append(match.group(2))
    if instances == 0:
        print(f"check banned_cells: FAIL (no instances read from {netlist})")
        sys.exit(1)
    for cell, names in sorted(found.items()):
        print(f"banned: {len(names)} instances of {cell}, such as {', '.join(names[:3])}")
    count = sum(len(names) for names in found.values())
    if count:
        print(f"check banned_cells: FAIL ({count} of {instances} instances are banned cells)")
        sys.exit(1)
    print(f"check banned_cells: PASS (none of {instances} instances is a banned cell)")


if __name__ == "__main__":
    main()
