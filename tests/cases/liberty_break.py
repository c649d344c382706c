#!/usr/bin/env python3
"""Timing model without one clock pin and one input's setup checks."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_break.py MODEL.lib OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Take the clock attribute off clk_lite
    text, count = re.subn(r'(pin\("clk_lite"\) \{\s*direction : input;\s*)clock : true;\s*', r"\1", text)
    if count != 1:
        sys.exit("liberty_break: no clock attribute on clk_lite")

    # Remove the setup checks of smp_valid
    pin = re.search(r'pin\("smp_valid"\) \{', text)
    if not pin:
        sys.exit("liberty_break: no pin smp_valid")
    start = pin.end()
    depth = 1
    end = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[start:end]
    groups = []
    for match in re.finditer(r"timing\(\) \{", body):
        level = 1
        close = match.end()
        while level:
            level += {"{": 1, "}": -1}.get(body[close], 0)
            close += 1
        if "setup_rising" in body[match.start():close]:
            groups.append((match.start(), close))
    if not groups:
        sys.exit("liberty_break: smp_valid has no setup check")
    for first, last in reversed(groups):
        body = body[:first] + body[last:]
    text = text[:start] + body + text[end:]
    print(f"liberty_break: took the clock off clk_lite and {len(groups)} setup groups off smp_valid")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
