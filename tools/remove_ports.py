#!/usr/bin/env python3
"""Netlist without some outputs of its top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    body = text[header.end():body_end]

    for port in args.port:
        # Drop the name from the port list
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        names.remove(port)

        # Turn its declaration into a wire
        # The driving logic stays, so the rest of the netlist is unchanged.
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire {found.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {args.top}")
        print(f"remove_ports: {port} is now a wire")

    port_list = ",\n    ".join(names)
    text = (text[:header.start()] + f"module {args.top}(\n    {port_list});" + body + text[body_end:])
    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
