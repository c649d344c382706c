#!/usr/bin/env python3
"""Abstract with one pin left out."""

import re
import sys

PIN = "smp_valid"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_drop_pin.py ABSTRACT.lef OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Remove the pin's whole statement
    text, count = re.subn(rf"^  PIN {PIN}\n.*?^  END {PIN}\n", "", text, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"lef_drop_pin: {count} pins named {PIN} found")
    print(f"lef_drop_pin: left out {PIN}")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
