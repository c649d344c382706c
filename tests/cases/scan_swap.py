#!/usr/bin/env python3
"""Netlist with two scan chain links swapped."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_swap.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Take two shift inputs far apart, each fed by a flop and not by a port
    links = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)
             if not match.group(1).strip().startswith("scan_in")]
    if len(links) < 1000:
        sys.exit(f"scan_swap: only {len(links)} chain links found")
    first, second = links[len(links) // 4], links[3 * len(links) // 4]
    if first.group(1).strip() == second.group(1).strip():
        sys.exit("scan_swap: the two links share a net")

    # Swap their nets
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    print(f"scan_swap: swapped the chain links {first.group(1).strip()} and {second.group(1).strip()}")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
