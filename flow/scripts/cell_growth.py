#!/usr/bin/env python3
# Cell growth by kind

import argparse
import bisect
import os
import re
import statistics
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


KINDS = [
    ("logic_same", "Logic from synthesis, same master"),
    ("logic_resized", "Logic from synthesis, resized"),
    ("logic_removed", "Logic from synthesis, removed"),
    ("clock_gate", "Clock gates"),
    ("flop", "Flip-flops, as scan flip-flops"),
    ("lockup", "Scan lockup latches"),
    ("tie", "Tie cells"),
    ("port_buffer", "Port buffers (input, output)"),
    ("scan_port_buffer", "Scan port buffers"),
    ("clock_buffer", "Clock tree buffers"),
    ("clock_inverter", "Clock tree inverters"),
    ("electrical", "Repair buffers, electrical"),
    ("rebuffer", "Repair buffers, rebuffering"),
    ("remap", "Logic rebuilt by repair (remap)"),
    ("hold", "Hold buffers"),
    ("delay", "Delay cells"),
    ("antenna", "Antenna diodes"),
    ("other", "Other added cells"),
]
UNCOUNTED = [
    ("fill", "Fill cells"),
    ("tap", "Tap cells"),
    ("macro", "Macros"),
]
LABELS = dict(KINDS + UNCOUNTED)

# Buffer kinds whose series chains are traced
CHAIN_KINDS = ("port_buffer", "scan_port_buffer", "electrical", "rebuffer", "hold", "delay")

SHORT = {"port_buffer": "port", "scan_port_buffer": "scan port", "electrical": "electrical",
         "rebuffer": "rebuffering", "hold": "hold", "delay": "delay"}
LONG_NET = 500

ELECTRICAL_PREFIXES = ("fanout", "load_slew", "max_cap", "max_length", "wire")
REBUFFER_PREFIXES = ("rebuffer", "split", "clone", "gain")


def log(message):
    print(f"growth: {message}", file=sys.stderr)


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} at {path}")
    with open(path, errors="strict") as source:
        return source.read()


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the cell library
def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF file")
        current = None
        pin = None
        properties = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: cannot read the MACRO line")
                current = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] in macros and macros[words[1]] is current:
                if current["size"] is None:
                    raise InputError(f"{path}:{number}: macro {words[1]} has no SIZE")
                current = None
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: cannot read the SIZE line")
                current["size"] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                current["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
        if current is not None:
            raise InputError(f"{path}: macro left open at the end of the file")
    if not macros:
        raise InputError("no macros in the LEF files")
    return macros


# Read the synthesis netlist
TOKEN = re.compile(r"""\\\S+|//[^\n]*|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"""
                   r"""|[A-Za-z_][\w$]*|\d+|\S""", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


def read_netlist(path):
    text = read_text(path, "netlist")
    newlines = [index for index, character in enumerate(text) if character == "\n"]

    def line_of(position):
        return bisect.bisect_left(newlines, position) + 1

    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if module is None:
            if token == "module":
                statement = [(token, match.start())]
                module = ""
                continue
            raise InputError(f"{path}:{line_of(match.start())}: cannot parse '{token}' outside a module")
        if token == "endmodule" and not statement:
            module = None
            continue
        statement.append((token, match.start()))
        if token != ";":
            continue
        words = [word for word, _ in statement]
        where = f"{path}:{line_of(statement[0][1])}"
        statement = []
        if words[0] == "module":
            if module != "" or len(words) < 3:
                raise InputError(f"{where}: cannot parse the module header")
            module = words[1]
            modules[module] = []
        elif words[0] in DECLARATIONS or words[0] == "assign":
            continue
        elif re.match(r"[A-Za-z_\\]", words[0]) and len(words) >= 5:
            master = words[0]
            rest = words[1:]
            if rest[0] == "#":
                depth = 0
                for index, word in enumerate(rest[1:], 1):
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            name = rest[0]
            if len(rest) < 3 or rest[1] != "(" or rest[-2] != ")" or rest[-1] != ";":
                raise InputError(f"{where}: cannot parse the instance {name}")
            modules[module].append((name.lstrip("\\"), master.lstrip("\\")))
        else:
            raise InputError(f"{where}: cannot parse the statement starting '{' '.join(words[:4])}'")
    if module is not None or statement:
        raise InputError(f"{path}: the last module is not closed")
    if not modules:
        raise InputError(f"{path}: no module found")

    # Take the top module, which no other module instantiates
    used = {master for instances in modules.values() for _, master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    instances = {}
    for name, master in modules[tops[0]]:
        if master in modules:
            raise InputError(f"{path}: {name} is a {master}, and hierarchical netlists are not read")
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = master
    return tops[0], instances


# Read a DEF
# Only components, pins and nets are read. Other sections are passed over
# whole, and any other line must open with a known statement.
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTS", "PINS", "NETS", "END"}
BLOCK_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                  "SPECIALNETS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}


def read_def(path, with_nets):
    text = read_text(path, "DEF")
    design = None
    units = None
    components = {}
    pins = {}
    nets = {}
    section = None
    expected = 0
    statement = ""
    count = 0
    seen = set()
    skipping = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if skipping:
            if words == ["END", skipping]:
                skipping = None
            continue
        if section is None:
            if words[0] in BLOCK_SECTIONS:
                skipping = words[0]
                continue
            if words[0] not in TOP_STATEMENTS:
                raise InputError(f"{path}:{number}: cannot parse '{stripped[:60]}'")
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                expected = int(words[1])
                statement = ""
                count = 0
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                raise InputError(f"{path}:{number}: cannot read the {words[0]} header")
            continue
        if stripped == f"END {section}":
            if statement.strip():
                raise InputError(f"{path}:{number}: {section} ends inside a statement")
            if count != expected and (section != "NETS" or with_nets):
                raise InputError(f"{path}: {section} announces {expected} entries and holds {count}")
            seen.add(section)
            section = None
            continue
        if section == "NETS" and not with_nets:
            continue
        if stripped.startswith("-") and statement.strip():
            raise InputError(f"{path}:{number}: a statement in {section} before it starts with '-' has no ';'")
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        entry = statement.strip()
        statement = ""
        count += 1
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", entry)
            if not match or match.group(2).startswith("+"):
                raise InputError(f"{path}:{number}: cannot parse the component '{entry[:80]}'")
            name = def_name(match.group(1))
            if name in components:
                raise InputError(f"{path}:{number}: component {name} appears twice")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              match.group(3) or "")
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            components[name] = (match.group(2), location)
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s", entry)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse the pin '{entry[:80]}'")
            if place:
                pins[def_name(match.group(1))] = (int(place.group(1)), int(place.group(2)))
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?;$", entry)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse the net '{entry[:80]}'")
            connections = [(def_name(inst), def_name(pin))
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            nets[def_name(match.group(1))] = connections
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    if design is None or units is None:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    needed = {"COMPONENTS", "NETS"} if with_nets else {"COMPONENTS"}
    if not needed <= seen:
        raise InputError(f"{path}: no {' or '.join(sorted(needed - seen))} section")
    return {"design": design, "units": units, "components": components, "pins": pins, "nets": nets}


# Sort a cell into its kind
def master_kind(master, library):
    cell_class = library[master]["class"]
    if cell_class.startswith("BLOCK") or cell_class.startswith("RING") or cell_class.startswith("PAD"):
        return "macro"
    if cell_class in ("CORE SPACER",) or re.search(r"_(fill|decap)", master):
        return "fill"
    if cell_class in ("CORE WELLTAP", "ENDCAP") or re.search(r"_tap", master):
        return "tap"
    if cell_class == "CORE ANTENNACELL" or "antenna" in master:
        return "antenna"
    return None


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def classify(name, master, synth_master, library):
    fixed = master_kind(master, library)
    if fixed:
        return fixed
    if synth_master is not None:
        if is_flop(synth_master):
            return "flop"
        if "lgcp" in synth_master:
            return "clock_gate"
        if "tie" in synth_master:
            return "tie"
        return "logic_same" if master == synth_master else "logic_resized"
    if re.match(r"sg13g2_tie", master):
        return "tie"
    if name.startswith("scan_lockup"):
        return "lockup"
    if name.startswith("clkbuf") or name.startswith("clkinv") or name.startswith("clk_lite_delay"):
        return "clock_inverter" if "_inv_" in master else "clock_buffer"
    if name.startswith("scan_in_buffer") or name.startswith("scan_out_buffer"):
        return "scan_port_buffer"
    if "dlygate" in master:
        return "delay"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"(input|output)\d", name):
        return "port_buffer"
    if name.startswith(ELECTRICAL_PREFIXES):
        return "electrical"
    if name.startswith(REBUFFER_PREFIXES):
        return "rebuffer"
    if name.startswith("remap"):
        return "remap"
    return "other"


def synth_kind(master, library):
    fixed = master_kind(master, library)
    if fixed:
        return fixed
    if is_flop(master):
        return "flop"
    if "lgcp" in master:
        return "clock_gate"
    if "tie" in master:
        return "tie"
    return "logic"


def area(master, library):
    width, height = library[master]["size"]
    return width * height


# Find the regions of the floorplan
# Macros that share their x extent form a column, the strips between two
# macros stacked in a column are channels, and the rest of the column area and
# the spine west of it are regions of their own.
def floorplan_regions(layout, library):
    units = layout["units"]
    boxes = []
    for name, (master, location) in layout["components"].items():
        if master_kind(master, library) != "macro" or location is None:
            continue
        width, height = library[master]["size"]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name.split(".")[0], x / units, y / units, x / units + width, y / units + height))
    columns = defaultdict(list)
    for box in boxes:
        columns[(round(box[1], 3), round(box[3], 3))].append(box)
    columns = {key: sorted(members, key=lambda box: box[2]) for key, members in columns.items()
               if len(members) > 1}
    channels = defaultdict(list)
    for members in columns.values():
        for lower, upper in zip(members, members[1:]):
            channels[(round(lower[4], 3), round(upper[2], 3))].append((lower[0], upper[0]))
    left = min((key[0] for key in columns), default=None)
    right = max((key[1] for key in columns), default=None)
    regions = []
    for (bottom, top), pairs in sorted(channels.items()):
        label = "channel " + ", ".join(f"{lower}/{upper}" for lower, upper in sorted(pairs))
        regions.append((label, left, bottom, right, top, {name for pair in pairs for name in pair}))
    return regions, left


def region_of(point, regions, left):
    x, y = point
    if left is None:
        return "core"
    for label, x_low, y_low, x_high, y_high, _ in regions:
        if x_low <= x <= x_high and y_low <= y <= y_high:
            return label
    return "spine" if x < left else "column area, outside channels"


# Trace series chains of repair buffers
# Each buffer hangs below the buffer that drives its input, so the buffers
# that one net was split into form a tree. A buffer is on a chain of length N
# when the longest series path through it holds N buffers.
def trace_chains(layout, kinds, library):
    units = layout["units"]
    components = layout["components"]

    def centre(name):
        master, location = components[name]
        width, height = library[master]["size"]
        x, y, _ = location
        return (x / units + width / 2, y / units + height / 2)

    def point(inst, pin):
        if inst == "PIN":
            place = layout["pins"].get(pin)
            return (place[0] / units, place[1] / units) if place else None
        return centre(inst) if components[inst][1] else None

    def direction(inst, pin):
        return library[components[inst][0]]["pins"].get(pin, {}).get("direction")

    def one_in_one_out(master):
        directions = [pin["direction"] for pin in library[master]["pins"].values() if pin["use"] == "SIGNAL"]
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    repair = {name for name, kind in kinds.items()
              if kind in CHAIN_KINDS and one_in_one_out(components[name][0])}
    input_net = {}
    output_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in components:
                raise InputError(f"net {net} connects {inst}, which is no component")
            if direction(inst, pin) == "OUTPUT":
                output_net[inst] = net
            elif inst in repair and direction(inst, pin) == "INPUT":
                input_net[inst] = net
    for inst in repair:
        if inst not in input_net or inst not in output_net:
            raise InputError(f"repair cell {inst} has an open input or output")
    driver_of = {output_net[inst]: inst for inst in repair}

    # Link each buffer to the buffer that drives it
    parent = {}
    children = defaultdict(list)
    for inst in repair:
        upstream = driver_of.get(input_net[inst])
        if upstream and upstream != inst:
            parent[inst] = upstream
            children[upstream].append(inst)
    root_of = {}
    up = {}
    for inst in repair:
        path = [inst]
        while path[-1] in parent and path[-1] not in up:
            path.append(parent[path[-1]])
            if len(path) > len(repair):
                raise InputError(f"repair buffers form a loop through {inst}")
        node = path[-1]
        if node not in up:
            up[node] = 1
            root_of[node] = node
        for member in reversed(path[:-1]):
            up[member] = up[parent[member]] + 1
            root_of[member] = root_of[parent[member]]
    down = {}
    for inst in sorted(repair, key=lambda member: -up[member]):
        down[inst] = 1 + max((down[child] for child in children[inst]), default=0)
    trees = defaultdict(list)
    for inst in repair:
        trees[root_of[inst]].append(inst)

    # Name the block that a net's loads feed
    # Synthesis keeps the hierarchical names of registers only, so the search
    # goes up to three cells on from the loads to the registers behind them.
    def block_behind(cells):
        blocks = Counter()
        frontier = set(cells)
        seen = set(cells)
        for _ in range(3):
            following = set()
            for cell in frontier:
                if "." in cell:
                    blocks[re.sub(r"\[\d+\]", "[*]", cell.split(".")[0])] += 1
                    continue
                for inst, pin in layout["nets"].get(output_net.get(cell), []):
                    if inst != "PIN" and inst not in seen and master_kind(components[inst][0], library) is None:
                        seen.add(inst)
                        following.add(inst)
            frontier = following
        return blocks.most_common(1)[0][0] if blocks else ""

    # Describe each tree by its span and its loads
    regions, left = floorplan_regions(layout, library)
    macros_of = {label: members for label, *_, members in regions}
    spans = {}
    feeds = {}
    fanout = {}
    macro_driver = {}
    for root, members in trees.items():
        points = []
        loads = Counter()
        cells = []
        macros = Counter()
        source = ""
        driver = None
        for inst, pin in layout["nets"][input_net[root]]:
            spot = point(inst, pin)
            if spot:
                points.append(spot)
            if inst == "PIN":
                source = re.sub(r"\[\d+\]$", "", pin)
            elif direction(inst, pin) == "OUTPUT":
                driver = inst
        for member in members:
            for inst, pin in layout["nets"][output_net[member]]:
                if inst in repair:
                    continue
                spot = point(inst, pin)
                if spot:
                    points.append(spot)
                if inst == "PIN":
                    loads["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
                elif master_kind(components[inst][0], library) == "macro":
                    loads["SRAM " + re.sub(r"\[\d+\]$", "", pin)] += 1
                    macros[inst.split(".")[0]] += 1
                else:
                    cells.append(inst)
        xs = [spot[0] for spot in points] or [0.0]
        ys = [spot[1] for spot in points] or [0.0]
        spans[root] = max(xs) - min(xs) + max(ys) - min(ys)
        fanout[root] = sum(loads.values()) + len(cells)

        # Place the register behind an SRAM pin against that SRAM's channel
        if macros and driver and components[driver][1]:
            macro = macros.most_common(1)[0][0]
            region = region_of(centre(driver), regions, left)
            if macro in macros_of.get(region, ()):
                macro_driver[root] = "in the SRAM's own channel"
            elif region in macros_of:
                macro_driver[root] = "in another channel"
            else:
                macro_driver[root] = "outside the channels"
        if loads:
            feeds[root] = loads.most_common(1)[0][0]
        elif source:
            feeds[root] = "from port " + source
        else:
            block = block_behind(cells)
            feeds[root] = "logic into " + block if block else "logic"

    return {
        "repair": repair,
        "trees": trees,
        "root": root_of,
        "depth": {inst: up[inst] + down[inst] - 1 for inst in repair},
        "tree_depth": {root: max(up[member] for member in members) for root, members in trees.items()},
        "tree_span": spans,
        "feeds": feeds,
        "fanout": fanout,
        "macro_driver": macro_driver,
        "region": {inst: region_of(centre(inst), regions, left) for inst in repair},
    }


# Format a table as a reStructuredText simple table
def simple_table(header, rows, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if aligns[index] == "<" else text.rjust(widths[index]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return f"{value:,}"


def square_microns(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser(description="Cell growth from the synthesis netlist to the routed layout")
    parser.add_argument("--netlist", required=True, help="synthesis netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="intermediate DEF, in flow order; new cells are counted where first seen")
    parser.add_argument("--label", default="routing", help="column of cells first seen in the routed DEF")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--chain", type=int, default=3, help="series length that counts as a long chain")
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()

    stages = []
    for entry in options.stage:
        if "=" not in entry:
            raise InputError(f"--stage {entry} is not LABEL=DEF")
        label, path = entry.split("=", 1)
        stages.append((label, path))

    # Read the inputs
    log(f"reading {options.layout}")
    layout = read_def(options.layout, with_nets=True)
    library = read_lef(options.lef)
    log(f"reading {options.netlist}")
    top, synth = read_netlist(options.netlist)
    if top != layout["design"]:
        raise InputError(f"the netlist's top is {top}, the DEF's design is {layout['design']}")
    stage_sets = []
    for label, path in stages:
        log(f"reading stage {label} from {path}")
        stage = read_def(path, with_nets=False)
        if stage["design"] != layout["design"]:
            raise InputError(f"{path} holds {stage['design']}, not {layout['design']}")
        members = set(stage["components"])
        lost = [name for name in layout["components"] if name in synth and name not in members]
        if lost:
            raise InputError(f"{path} lacks {len(lost)} synthesis cells of the routed layout, such as {lost[0]}, "
                             f"so it comes from another run")
        stage_sets.append((label, members))
    for master in set(synth.values()) | {master for master, _ in layout["components"].values()}:
        if master not in library:
            raise InputError(f"master {master} is in no LEF file given")

    # Sort every cell
    kinds = {}
    for name, (master, _) in layout["components"].items():
        kinds[name] = classify(name, master, synth.get(name), library)
    synth_kinds = {name: synth_kind(master, library) for name, master in synth.items()}
    for name, kind in synth_kinds.items():
        if kind == "logic":
            if name not in layout["components"]:
                synth_kinds[name] = "logic_removed"
            else:
                synth_kinds[name] = kinds[name]

    # Find where each new cell was first seen
    origin = {}
    labels = [label for label, _ in stage_sets] + [options.label]
    for name in layout["components"]:
        if name in synth:
            continue
        origin[name] = options.label
        for label, members in stage_sets:
            if name in members:
                origin[name] = label
                break

    # Sum counts and areas
    synth_count = Counter(synth_kinds.values())
    synth_area = Counter()
    for name, master in synth.items():
        synth_area[synth_kinds[name]] += area(master, library)
    routed_count = Counter(kinds.values())
    routed_area = Counter()
    added = defaultdict(Counter)
    for name, (master, _) in layout["components"].items():
        routed_area[kinds[name]] += area(master, library)
        if name in origin:
            added[kinds[name]][origin[name]] += 1

    counted = [key for key, _ in KINDS]
    total_synth = sum(synth_count[key] for key in counted)
    total_routed = sum(routed_count[key] for key in counted)
    total_synth_area = sum(synth_area[key] for key in counted)
    total_routed_area = sum(routed_area[key] for key in counted)

    # Tabulate the kinds
    header = ["Kind", "Synthesis", "Routed", "Growth", "Synthesis um2", "Routed um2", "Share"]
    aligns = ["<", ">", ">", ">", ">", ">", ">"]
    if stages:
        header += [f"New at {label}" for label in labels]
        aligns += [">"] * len(labels)
    rows = []
    for key, label in KINDS:
        if key == "other" and not (synth_count[key] or routed_count[key]):
            continue
        row = [label, number(synth_count[key]), number(routed_count[key]),
               f"{routed_count[key] - synth_count[key]:+,}", square_microns(synth_area[key]),
               square_microns(routed_area[key]), f"{100 * routed_area[key] / total_routed_area:.1f}%"]
        if stages:
            row += [number(added[key][label]) if key in added else "" for label in labels]
        rows.append(row)
    total = ["Counted cells", number(total_synth), number(total_routed), f"{total_routed - total_synth:+,}",
             square_microns(total_synth_area), square_microns(total_routed_area), "100.0%"]
    if stages:
        total += [number(sum(added[key][label] for key in counted)) for label in labels]
    rows.append(total)
    for key, label in UNCOUNTED:
        row = [f"{label}, not counted", number(synth_count[key]), number(routed_count[key]), "",
               square_microns(synth_area[key]), square_microns(routed_area[key]), ""]
        if stages:
            row += [number(added[key][label]) if key in added else "" for label in labels]
        rows.append(row)

    title = f"Cell growth of {layout['design']}" + (f", run {options.run}" if options.run else "")
    lines = [title, "=" * len(title), ""]
    lines.append(f"Synthesis netlist: {os.path.basename(options.netlist)}, {number(total_synth)} cells.")
    lines.append(f"Routed layout: {os.path.basename(options.layout)}, {number(total_routed)} cells "
                 f"without fill, taps and macros.")
    if stages:
        lines.append("Stages: " + ", ".join(f"{label} ({os.path.basename(path)})" for label, path in stages)
                     + f", {options.label} ({os.path.basename(options.layout)}).")
    lines += ["", simple_table(header, rows, aligns), ""]

    # Detail the masters behind some rows
    removed = Counter(re.sub(r"_\d+$", "", synth[name]).replace("sg13g2_", "")
                      for name, kind in synth_kinds.items() if kind == "logic_removed")
    lines.append("Removed synthesis cells: " + ", ".join(f"{count} {family}" for family, count in
                                                          removed.most_common()) + ".")
    flops = [name for name, kind in synth_kinds.items() if kind == "flop" and name in layout["components"]]
    swapped = [name for name in flops if layout["components"][name][0].startswith("sg13g2_sdf")]
    resized = sum(1 for name in swapped
                  if layout["components"][name][0].replace("sg13g2_sdf", "sg13g2_df") != synth[name])
    lines.append(f"Flip-flops: {number(synth_count['flop'])} in synthesis, {number(len(swapped))} swapped for "
                 f"scan flip-flops, {resized} of these at another drive strength.")

    # Count the pins that each tie cell holds
    tie_loads = Counter()
    tie_on_macro = set()
    for net, connections in layout["nets"].items():
        for tie in [inst for inst, _ in connections if inst != "PIN" and kinds[inst] == "tie"]:
            for inst, pin in connections:
                if inst == tie:
                    continue
                tie_loads[tie] += 1
                if inst != "PIN" and kinds[inst] == "macro":
                    tie_on_macro.add(tie)
    single = [tie for tie, count in tie_loads.items() if count == 1]
    lines.append(f"Tie cells: {number(len(single))} hold a single pin, {number(len(tie_on_macro & set(single)))} "
                 f"of them a macro pin, and {number(sum(1 for count in tie_loads.values() if count >= 8))} "
                 f"hold eight or more.")

    prefixes = defaultdict(Counter)
    for name, kind in kinds.items():
        if name not in synth and kind in CHAIN_KINDS + ("other",):
            prefixes[kind][re.sub(r"[\d_]*$", "", re.split(r"\d", name)[0] or name)] += 1
    for key in CHAIN_KINDS + ("other",):
        if prefixes[key]:
            lines.append(f"{LABELS[key]}: " + ", ".join(f"{count} {prefix}*" for prefix, count in
                                                        prefixes[key].most_common()) + ".")
    lines.append("")

    # Report the chains
    chains = trace_chains(layout, kinds, library)
    repair = chains["repair"]
    length = options.chain
    chained = {inst for inst in repair if chains["depth"][inst] >= length}
    lines.append(f"Repair chains: {number(len(chained))} of {number(len(repair))} repair buffers, inverters and "
                 f"delay cells sit on series chains of {length} or more.")
    lines.append("")
    rows = []
    for key in CHAIN_KINDS:
        members = [inst for inst in repair if kinds[inst] == key]
        if not members:
            continue
        spans = [chains["tree_span"][chains["root"][inst]] for inst in members]
        rows.append([LABELS[key], number(len(members)), number(sum(1 for inst in members if inst in chained)),
                     f"{statistics.median(spans):,.0f}", number(sum(1 for value in spans if value >= LONG_NET))])
    lines.append(simple_table(["Kind", "Cells", f"On chains of {length}+", "Median net span um",
                               f"On nets over {LONG_NET} um"], rows, ["<", ">", ">", ">", ">"]))
    lines.append("")

    hold_kinds = ("hold", "delay")
    feeds = defaultdict(list)
    for root, members in chains["trees"].items():
        if chains["tree_depth"][root] >= length:
            feeds[chains["feeds"][root]].append(root)
    rows = []
    for feed, roots in feeds.items():
        members = [inst for root in roots for inst in chains["trees"][root] if inst in chained]
        rows.append([feed, number(len(roots)), number(len(members)),
                     number(sum(1 for inst in members if kinds[inst] in hold_kinds)),
                     number(max(chains["tree_depth"][root] for root in roots)),
                     f"{statistics.median(chains['fanout'][root] for root in roots):,.0f}",
                     f"{statistics.median(chains['tree_span'][root] for root in roots):,.0f}"])
    rows.sort(key=lambda row: (-int(row[2].replace(",", "")), row[0]))
    lines.append(simple_table([f"Chains of {length}+ feed", "Nets", "Cells", "Hold and delay", "Deepest",
                               "Median loads", "Median span um"], rows, ["<", ">", ">", ">", ">", ">", ">"]))
    lines.append("")

    rows = []
    for place in ("in the SRAM's own channel", "in another channel", "outside the channels"):
        roots = [root for root, where in chains["macro_driver"].items() if where == place]
        members = [inst for root in roots for inst in chains["trees"][root]]
        if not roots:
            continue
        rows.append([place, number(len(roots)), number(len(members)),
                     number(sum(1 for inst in members if inst in chained)),
                     number(sum(1 for inst in members if kinds[inst] in hold_kinds)),
                     f"{statistics.median(chains['tree_span'][root] for root in roots):,.0f}"])
    lines.append(simple_table(["Driver of buffered SRAM pins", "Nets", "Cells", f"On chains of {length}+",
                               "Hold and delay", "Median span um"], rows, ["<", ">", ">", ">", ">", ">"]))
    lines.append("")

    rows = []
    by_region = Counter(chains["region"][inst] for inst in repair)
    chained_by_region = Counter(chains["region"][inst] for inst in chained)
    hold_by_region = Counter(chains["region"][inst] for inst in chained if kinds[inst] in hold_kinds)
    for region, count in sorted(by_region.items(), key=lambda item: (-chained_by_region[item[0]], item[0])):
        rows.append([region, number(count), number(chained_by_region[region]), number(hold_by_region[region])])
    lines.append(simple_table(["Region", "Repair cells", f"On chains of {length}+", "Hold and delay"], rows,
                              ["<", ">", ">", ">"]))
    lines.append("")

    rows = []
    for root in sorted(chains["trees"], key=lambda root: (-chains["tree_depth"][root], root))[:8]:
        members = chains["trees"][root]
        family = Counter(SHORT[kinds[member]] for member in members)
        rows.append([root, chains["feeds"][root], number(chains["tree_depth"][root]), number(len(members)),
                     number(chains["fanout"][root]),
                     f"{chains['tree_span'][root]:,.0f}",
                     ", ".join(f"{count} {kind}" for kind, count in family.most_common())])
    lines.append(simple_table(["Deepest trees, first cell", "Feeds", "Depth", "Cells", "Loads", "Span um", "Kinds"],
                              rows, ["<", "<", ">", ">", ">", ">", "<"]))

    report = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as output:
            output.write(report)
    print(report, end="")
    log(f"{number(total_synth)} cells in synthesis, {number(total_routed)} in the layout")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        log(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
