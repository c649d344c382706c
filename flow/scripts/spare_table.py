#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import heapq
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_")


def fail(message):
    print(f"spare_table: FAIL ({message})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and signal input pins of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "inputs": set()}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin["name"]:
                        if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"):
                            macros[macro]["inputs"].add(pin["name"])
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def statements(lines):
    """Join a section's lines into statements that start with '-' and end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            statement = " ".join(text)
            text = []
            if statement.startswith("-"):
                yield statement
    if text:
        fail(f"unfinished statement: {' '.join(text)[:80]}")


def read_def(path):
    """Units, placed components and the pins on signal nets."""
    units = None
    sections = defaultdict(list)
    declared = {}
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    sections[section].append(line)
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"no {name} section in {path}")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            fail(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            place = (int(place.group(2)) / units, int(place.group(3)) / units)
        components[plain(name)] = {"master": master, "place": place}
    if len(components) != declared["COMPONENTS"]:
        fail(f"read {len(components)} of {declared['COMPONENTS']} components")

    connected = set()
    nets = 0
    for statement in statements(sections["NETS"]):
        # Connections come before the first '+', routing after it
        head = statement.split(" + ", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connected.add((plain(inst), pin))
        nets += 1
    if nets != declared["NETS"]:
        fail(f"read {nets} of {declared['NETS']} nets")
    return components, connected


def nearest_module(place, cells, count=50):
    """The module that holds most of the cells nearest a place."""
    x, y = place
    nearest = heapq.nsmallest(count, cells, key=lambda cell: math.hypot(cell[0] - x, cell[1] - y))
    votes = Counter(module for _, _, module in nearest)
    return votes.most_common(1)[0][0] if votes else "none"


def table(caption, header, rows):
    """An RST table with a caption."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines += ["   " + rule, "   " + line(header), "   " + rule]
    lines += ["   " + line(row) for row in rows]
    lines += ["   " + rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF as RST tables")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("output", help="RST file to write")
    arguments = parser.parse_args()

    # Read the layout
    try:
        macros = read_lef(arguments.lef)
        if not macros:
            fail(f"no cells in {' '.join(arguments.lef)}")
        print(f"spare_table: {len(macros)} cells in {len(arguments.lef)} LEF files")
        components, connected = read_def(arguments.def_file)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    print(f"spare_table: {len(components)} components in {arguments.def_file}")

    # Find the spares and check their inputs
    clusters = defaultdict(list)
    floating = []
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        master = component["master"]
        if master not in macros:
            fail(f"{name}: cell {master} is in no LEF given")
        if component["place"] is None:
            fail(f"{name} is not placed")
        for pin in sorted(macros[master]["inputs"]):
            if (name, pin) not in connected:
                floating.append(f"{name}/{pin}")
        clusters[int(match.group(1))].append(name)
    if not clusters:
        fail(f"no spare cells in {arguments.def_file}")
    for pin in floating:
        print(f"spare_table: unconnected input {pin}")
    if floating:
        fail(f"{len(floating)} spare inputs unconnected")
    spares = sum(len(names) for names in clusters.values())
    print(f"spare_table: {spares} spare cells in {len(clusters)} clusters, every input connected")

    # Count the spares by cell
    cells = Counter(components[name]["master"] for names in clusters.values() for name in names)
    count_rows = [[master, count] for master, count in sorted(cells.items())]
    count_rows.append(["Total", spares])

    # Place each cluster at the mean of its cells' centres
    hierarchy = []
    for name, component in components.items():
        if "." in name and component["place"] and not SPARE.match(name):
            width, height = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
            x, y = component["place"]
            hierarchy.append((x + width / 2, y + height / 2, name.split(".", 1)[0]))
    place_rows = []
    for cluster in sorted(clusters):
        centres = []
        for name in clusters[cluster]:
            width, height = macros[components[name]["master"]]["size"]
            x, y = components[name]["place"]
            centres.append((x + width / 2, y + height / 2))
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        module = nearest_module((x, y), hierarchy)
        flops = sum(1 for name in clusters[cluster] if "CLK" in macros[components[name]["master"]]["inputs"])
        place_rows.append([cluster, f"{x:.1f}", f"{y:.1f}", module, len(clusters[cluster]), flops])
        print(f"spare_table: cluster {cluster} at ({x:.1f}, {y:.1f}) um near {module}")

    # Write the tables
    lines = table("Spare cells by cell", ["Cell", "Count"], count_rows)
    lines += table("Spare clusters", ["Cluster", "X (um)", "Y (um)", "Nearest module", "Cells", "Flops"],
                   place_rows)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"spare_table: wrote {arguments.output}")


if __name__ == "__main__":
    main()
