#!/usr/bin/env python3
"""Netlist with one clock gate tied low"""

import re
import sys

GATE = re.compile(r"\bsg13g2_slgcp_\d+\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
SCAN_ENABLE = re.compile(r"\.SCE\s*\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_tie.py NETLIST OUTPUT")
    try:
        with open(sys.argv[1]) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"gate_tie: cannot read {sys.argv[1]} ({error.strerror})")

    # Take the middle gate
    gates = list(GATE.finditer(text))
    if not gates:
        sys.exit("gate_tie: no clock gates found")
    gate = gates[len(gates) // 2]
    pin = SCAN_ENABLE.search(gate.group(2))
    if not pin:
        sys.exit(f"gate_tie: {gate.group(1)} has no scan enable")
    start = gate.start(2) + pin.start(1)
    end = gate.start(2) + pin.end(1)
    name = gate.group(1).lstrip("\\").strip()
    print(f"gate_tie: {name} of {len(gates)} gates, scan enable {pin.group(1).strip()} tied low")

    # Tie its scan enable low
    header = re.search(r"\bmodule\b.*?;", text, re.S)
    footer = text.rfind("endmodule")
    if not header or footer < end:
        sys.exit("gate_tie: no module found")
    text = (text[:header.end()] + "\n  wire gate_tie_low;" + text[header.end():start] + "gate_tie_low"
            + text[end:footer] + "  sg13g2_tielo gate_tie (.L_LO(gate_tie_low));\n" + text[footer:])

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
