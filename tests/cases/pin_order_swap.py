#!/usr/bin/env python3
"""Pin order with two pins swapped."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order_swap.py PIN_ORDER OUTPUT")
    with open(sys.argv[1]) as source:
        lines = source.read().splitlines()

    # Swap the names of the first two south pins
    south = [index for index, line in enumerate(lines) if line.startswith("south ")]
    if len(south) < 2:
        sys.exit("pin_order_swap: fewer than two south pins")
    first, second = (lines[index].split() for index in south[:2])
    first[2], second[2] = second[2], first[2]
    lines[south[0]], lines[south[1]] = " ".join(first), " ".join(second)
    print(f"pin_order_swap: swapped {second[2]} and {first[2]}")

    with open(sys.argv[2], "w") as result:
        result.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
