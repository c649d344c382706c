#!/usr/bin/env python3
"""Ports and pin order of a layout against another level's routed layout.

Stands in for sign-off's frozen check of ports and pin_order where that
check cannot read the start layout (the other level's macros are not among
this level's views). Each signal pin of both DEFs must have the same name and
direction, and lie on the same edge at the same index along it, south and
north counted west to east, west and east south to north. Places along an
edge may differ.

usage: frozen_ports.py START.def LAYOUT.def
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff"))
import pin_order  # noqa: E402


def fail(message):
    print(f"check frozen_ports: FAIL ({message})")
    sys.exit(1)


def directions(def_path):
    """Return each signal pin's direction, read from the PINS section."""
    found = {}
    current = None
    in_pins = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
                continue
            if not in_pins:
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = words[1]
            if current is not None and "DIRECTION" in words:
                found[current] = words[words.index("DIRECTION") + 1]
            if current is not None and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                found.pop(current, None)
                current = None
    return found


def edges(def_path):
    """Return (edge, index, name) of each signal pin and its direction."""
    rows = []
    for line in pin_order.order(def_path):
        edge, index, name = line.split()[:3]
        rows.append((edge, int(index), name))
    return rows, directions(def_path)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_ports.py START.def LAYOUT.def")
    start_path, layout_path = sys.argv[1:]
    start, start_dir = edges(start_path)
    layout, layout_dir = edges(layout_path)
    if not start or not layout:
        fail("no signal pins in a DEF")
    start_names = {name for _, _, name in start}
    layout_names = {name for _, _, name in layout}
    problems = []
    for name in sorted(start_names - layout_names):
        problems.append(f"{name} is missing")
    for name in sorted(layout_names - start_names):
        problems.append(f"{name} is new")
    for name in sorted(start_names & layout_names):
        if start_dir.get(name) is None or layout_dir.get(name) is None:
            problems.append(f"{name} has no direction")
        elif start_dir[name] != layout_dir[name]:
            problems.append(f"{name} is {layout_dir[name]}, was {start_dir[name]}")
    place_start = {name: (edge, index) for edge, index, name in start}
    for edge, index, name in layout:
        if name in place_start and place_start[name] != (edge, index):
            was = place_start[name]
            problems.append(f"{name} is {edge} {index}, was {was[0]} {was[1]}")
    for problem in problems[:10]:
        print(f"frozen_ports: {problem}")
    if problems:
        fail(f"{len(problems)} of {len(start)} ports differ")
    print(f"check frozen_ports: PASS ({len(layout)} ports, their directions and order by edge equal {start_path})")


if __name__ == "__main__":
    main()
