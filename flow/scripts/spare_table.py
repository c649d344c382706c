#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import heapq
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
DOCUMENT_BEGIN = ".. Spare use tables, written by make spare-use-doc"
DOCUMENT_END = ".. End of the spare use tables"


def fail(message):
    print(f"spare_table: FAIL ({message})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and signal input and output pins of every macro."""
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
                    macros[macro] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set()}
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
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                macros[macro]["inputs"].add(pin["name"])
                            elif pin["direction"] in ("OUTPUT", "INOUT"):
                                macros[macro]["outputs"].add(pin["name"])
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
    """Units, placed components and the net of each pin on a signal net."""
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

    connected = {}
    nets = 0
    for statement in statements(sections["NETS"]):
        # Connections come before the first '+', routing after it
        head = statement.split(" + ", 1)[0]
        net = plain(head.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connected[(plain(inst), pin)] = net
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


def find_spares(components, connected, macros, path):
    """Spares by cluster, and the inputs that are on no net."""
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
        fail(f"no spare cells in {path}")
    return clusters, floating


def cluster_tables(components, macros, clusters):
    """Tables of the spares by cell and by cluster."""
    spares = sum(len(names) for names in clusters.values())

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

    lines = table("Spare cells by cell", ["Cell", "Count"], count_rows)
    lines += table("Spare clusters", ["Cluster", "X (um)", "Y (um)", "Nearest module", "Cells", "Flops"],
                   place_rows)
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def use_tables(revised, grade, macros, tied):
    """Table of the spares used and left, and the faults of the used ones."""
    components, connected = revised
    grade_components, grade_connected = grade
    faults = []

    # Match the spares of both layouts
    spares = {name: component["master"] for name, component in components.items() if SPARE.match(name)}
    grade_spares = {name: component["master"] for name, component in grade_components.items() if SPARE.match(name)}
    missing = sorted(set(grade_spares) - set(spares), key=natural)
    added = sorted(set(spares) - set(grade_spares), key=natural)
    if missing or added:
        fail(f"the spares differ from the grade's: {len(missing)} missing, such as {' '.join(missing[:3]) or 'none'}, "
             f"{len(added)} added, such as {' '.join(added[:3]) or 'none'}")
    for name in sorted(spares, key=natural):
        if spares[name] != grade_spares[name]:
            fail(f"{name} is {spares[name]}, the grade has {grade_spares[name]}")

    # Collect the pins of every net
    members = defaultdict(list)
    for (inst, pin), net in connected.items():
        members[net].append((inst, pin))

    def drives(inst, pin):
        if inst == "PIN":
            return True
        master = components.get(inst, {}).get("master")
        if master not in macros:
            fail(f"cannot tell whether {inst}/{pin} drives its net: cell {master} is in no LEF given")
        return pin in macros[master]["outputs"]

    # Tie nets are those that a spare tie cell drives
    ties = [name for name, master in spares.items() if not macros[master]["inputs"]]
    tie_nets = {connected[(name, pin)] for name in ties for pin in macros[spares[name]]["outputs"]
                if (name, pin) in connected}
    print(f"spare_table: {len(ties)} tie cells drive {len(tie_nets)} tie nets")

    # Sort the gates into used and left
    # An input is idle on a tie net or on the net that the grade gives it, which
    # keeps a spare flip-flop's clock pin on its clock tree.
    used = set()
    for name, master in spares.items():
        for pin in macros[master]["inputs"]:
            net = connected.get((name, pin))
            if net is not None and net not in tie_nets and net != grade_connected.get((name, pin)):
                used.add(name)

    # Check the inputs and outputs of the used gates
    allowed = set(tied)
    for name in sorted(spares, key=natural):
        master = spares[name]
        if name not in used:
            continue
        for pin in sorted(macros[master]["inputs"]):
            net = connected.get((name, pin))
            if net is None:
                faults.append(f"unconnected input {name}/{pin}")
            elif net in tie_nets:
                if f"{name}/{pin}" in allowed:
                    allowed.discard(f"{name}/{pin}")
                    print(f"spare_table: {name}/{pin} stays on the tie net {net}, as listed")
                else:
                    faults.append(f"used spare {name} has input {pin} still tied to {net}")
            elif not any(drives(inst, other) for inst, other in members[net] if (inst, other) != (name, pin)):
                faults.append(f"used spare {name} has input {pin} on net {net}, which nothing drives")
        for pin in sorted(macros[master]["outputs"]):
            net = connected.get((name, pin))
            if net is None or len(members[net]) < 2:
                faults.append(f"used spare {name} drives no load from output {pin}")
    for pin in sorted(allowed):
        faults.append(f"{pin} is listed as tied but is no input of a used spare on a tie net")

    # A tie cell is used when its net reaches logic or a used gate
    for name in ties:
        for pin in macros[spares[name]]["outputs"]:
            loads = members.get(connected.get((name, pin)), [])
            if any(inst != name and (inst == "PIN" or not SPARE.match(inst) or inst in used) for inst, _ in loads):
                used.add(name)

    # Left gates keep every input on a net
    for name in sorted(set(spares) - used, key=natural):
        for pin in sorted(macros[spares[name]]["inputs"]):
            if (name, pin) not in connected:
                faults.append(f"unconnected input {name}/{pin}")

    # Tabulate every spare
    rows = []
    by_cluster = defaultdict(lambda: [0, 0])
    for name in sorted(spares, key=natural):
        master = spares[name]
        cluster = int(SPARE.match(name).group(1))
        pins = sorted(macros[master]["inputs"]) + sorted(macros[master]["outputs"])
        nets = [(pin, connected.get((name, pin))) for pin in pins]
        listed = ", ".join(f"{pin} ``{net}``" if net else f"{pin} open" for pin, net in nets)
        changed = [pin for pin, net in nets if net != grade_connected.get((name, pin))]
        use = "used" if name in used else "left"
        by_cluster[cluster][0 if name in used else 1] += 1
        rows.append([name, master, cluster, listed, ", ".join(changed) or "none", use])
        if name in used:
            plain_nets = ", ".join(f"{pin} {net or 'open'}" for pin, net in nets)
            print(f"spare_table: {name} used, {plain_nets}")
    cluster_rows = [[cluster, sum(by_cluster[cluster]), *by_cluster[cluster]] for cluster in sorted(by_cluster)]
    total = [sum(row[column] for row in cluster_rows) for column in (1, 2, 3)]
    cluster_rows.append(["Total", *total])
    print(f"spare_table: {total[1]} of {total[0]} spare cells used, {total[2]} left")

    lines = [
        "The tables below are written by ``make spare-use-table`` (``flow/scripts/spare_table.py``) from the",
        "revision's routed DEF, compared with the grade's. A spare is used when an input is on a net",
        "other than a tie net, and left otherwise. A spare flip-flop's clock pin stays on its clock tree and",
        "does not count. Changed pins are those on another net than in the grade.",
        "",
    ]
    lines += table("Spare use by cluster", ["Cluster", "Cells", "Used", "Left"], cluster_rows)
    lines += table("Spare cells used and left", ["Spare", "Cell", "Cluster", "Nets", "Changed pins", "Use"], rows)
    return lines, faults


def replace_block(document, lines):
    """Put lines between the begin and end comments of a document."""
    try:
        with open(document) as source:
            text = source.read().split("\n")
    except OSError as error:
        fail(f"cannot read {document}: {error.strerror}")
    begins = [index for index, line in enumerate(text) if line.strip() == DOCUMENT_BEGIN]
    ends = [index for index, line in enumerate(text) if line.strip() == DOCUMENT_END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{document} needs one line '{DOCUMENT_BEGIN}' and one line '{DOCUMENT_END}' after it, "
             f"where the tables go; it has {len(begins)} and {len(ends)}")
    text = text[:begins[0] + 1] + [""] + lines + text[ends[0]:]
    with open(document, "w") as output:
        output.write("\n".join(text))
    print(f"spare_table: wrote the tables into {document}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF as RST tables")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--grade", help="DEF of the grade, for the table of spares used and left")
    parser.add_argument("--tied", action="append", default=[],
                        help="input of a used spare that stays on its tie net, as CELL/PIN")
    parser.add_argument("--into", help="RST document that takes the table of spares used and left")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("output", help="RST file to write")
    arguments = parser.parse_args()
    if (arguments.tied or arguments.into) and not arguments.grade:
        parser.error("--tied and --into need --grade")

    # Read the layouts
    try:
        macros = read_lef(arguments.lef)
        if not macros:
            fail(f"no cells in {' '.join(arguments.lef)}")
        print(f"spare_table: {len(macros)} cells in {len(arguments.lef)} LEF files")
        layouts = [arguments.def_file] + ([arguments.grade] if arguments.grade else [])
        read = []
        for path in layouts:
            read.append(read_def(path))
            print(f"spare_table: {len(read[-1][0])} components in {path}")
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    components, connected = read[0]

    # Find the spares and check their inputs
    clusters, floating = find_spares(components, connected, macros, arguments.def_file)
    spares = sum(len(names) for names in clusters.values())
    if arguments.grade:
        lines, faults = use_tables(read[0], read[1], macros, arguments.tied)
        for fault in faults:
            print(f"spare_table: {fault}")
        if faults:
            fail(f"{len(faults)} faults in the spares")
    else:
        for pin in floating:
            print(f"spare_table: unconnected input {pin}")
        if floating:
            fail(f"{len(floating)} spare inputs unconnected")
        print(f"spare_table: {spares} spare cells in {len(clusters)} clusters, every input connected")
        lines = cluster_tables(components, macros, clusters)

    # Write the tables
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"spare_table: wrote {arguments.output}")
    if arguments.into:
        replace_block(arguments.into, lines)


if __name__ == "__main__":
    main()
