#!/usr/bin/env python3
"""Nets across the derivative's gaps and south-west junction"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(sdfrbp|dfrbp|dfrbpq|sdfbbp|dlhq|dlhr|dllr|dllrq|lgcp|slgcp|dlh|edfr)")
REPAIR = re.compile(r"^(rebuffer|hold|max_length|fanout|load_slew|split|wire|input|output|remap)\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def fail(message):
    sys.exit("crossings: " + message)


# Read pin directions and macro sizes from LEF
def read_lef(paths):
    outputs = collections.defaultdict(set)
    sizes = {}
    pitches = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None:
                layer = words[1]
            elif words[0] == "PITCH" and layer is not None and macro is None:
                pitches[layer] = float(words[1])
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs, sizes, pitches


# Read components, pins and routed nets from the DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = lambda name: re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M).group(1)
    pitches = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        if (axis == "X") == (layer in VERTICAL):
            pitches[layer] = int(step) / units
    masters = {}
    places = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                fail("unparsed component: " + entry.strip()[:80])
            continue
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            places[name] = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    ports = {}
    for entry in section("PINS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+).*?\+ DIRECTION (\S+)", entry, re.S)
        if match:
            ports[match.group(1).replace("\\", "")] = match.group(2)
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", section("NETS")):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            fail("unparsed net: " + entry[:80])
        name = match.group(1).replace("\\", "")
        head = entry.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+ USE (\S+)", entry)
        segments = []
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
        if routed:
            for statement in re.split(r"\bNEW\b", routed.group(1)):
                words = statement.replace(";", " ").split()
                if not words:
                    continue
                layer = words[0]
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0]):
                    px = points[-1][0] if x == "*" else int(x) / units
                    py = points[-1][1] if y == "*" else int(y) / units
                    points.append((px, py))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    segments.append((layer, x0, y0, x1, y1))
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "segments": segments}
    return masters, places, ports, nets, pitches


# Read the global route's guides
def read_guides(path):
    guides = {}
    lines = iter(open(path))
    for line in lines:
        name = line.strip()
        if not name:
            continue
        if next(lines).strip() != "(":
            fail("unparsed guide of " + name)
        boxes = []
        for line in lines:
            words = line.split()
            if words == [")"]:
                break
            if len(words) != 5:
                fail("unparsed guide line: " + line.strip())
            boxes.append((words[4],) + tuple(int(word) for word in words[:4]))
        guides[name.replace("\\", "")] = boxes
    return guides


# Read the global route's congested gcells
def read_congestion(path):
    cells = []
    current = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            current = {"direction": line.split(":", 1)[1].split()[0]}
        elif line.startswith("srcs:"):
            current["nets"] = [word[4:].replace("\\", "") for word in line[5:].split()]
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not match:
                fail("unparsed congestion line: " + line)
            current["capacity"], current["usage"], current["overflow"] = map(int, match.groups())
        elif line.startswith("bbox"):
            numbers = [float(word) for word in re.findall(r"-?\d+\.\d+", line)]
            if len(numbers) != 4 or "overflow" not in current:
                fail("unparsed congestion line: " + line)
            current["box"] = numbers
            cells.append(current)
        else:
            fail("unparsed congestion line: " + line)
    return cells


def module(instance):
    parts = instance.split(".")
    return parts[0] if parts[0] != "history" else instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustment", nargs="+", required=True, help="LAYER=FRACTION as the global router takes them")
    parser.add_argument("--bank", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--junction", nargs=2, type=float, required=True, help="x range of the junction's cuts")
    args = parser.parse_args()

    print("crossings: reading LEF")
    outputs, sizes, _ = read_lef(args.lef)
    print("crossings: reading", args.def_file)
    masters, places, ports, nets, pitches = read_def(args.def_file)
    print("crossings: reading", args.guide)
    guides = read_guides(args.guide)
    print("crossings: reading", args.congestion)
    cells = read_congestion(args.congestion)
    widths = collections.Counter(x1 - x0 for boxes in guides.values() for _, x0, _, x1, _ in boxes)
    if not widths:
        fail("no guides in " + args.guide)
    gcell = widths.most_common(1)[0][0] / 1000.0
    print("crossings: gcells of %.2f um" % gcell)
    adjustment = {}
    for item in args.adjustment:
        layer, value = item.split("=")
        adjustment[layer] = float(value)

    # Find drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[name] = ("PIN", pin)
                continue
            if inst not in masters:
                fail("net %s names no component %s" % (name, inst))
            if pin in outputs.get(masters[inst], ()):
                driver[name] = (inst, pin)
            else:
                loads[inst].append((name, pin))
    inputs_of = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and (name, pin) in loads[inst]:
                inputs_of[inst].append(name)
    net_of_output = collections.defaultdict(list)
    for name, (inst, pin) in driver.items():
        net_of_output[inst].append(name)

    def boundary(inst):
        master = masters[inst]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    # Trace a net back to its registers and forward to its loads' registers
    def sources(name, limit=400):
        found = set()
        seen = {name}
        queue = [name]
        while queue and len(seen) < limit:
            inst, pin = driver.get(queue.pop(), (None, None))
            if inst is None:
                continue
            if inst == "PIN":
                found.add("port " + pin)
            elif boundary(inst):
                found.add(module(inst))
            else:
                for up in inputs_of[inst]:
                    if up not in seen:
                        seen.add(up)
                        queue.append(up)
        return found

    def sinks(name, limit=400):
        found = set()
        seen = {name}
        queue = [name]
        while queue and len(seen) < limit:
            current = queue.pop()
            for inst, pin in nets[current]["pins"]:
                if inst == "PIN":
                    if ports.get(pin) == "OUTPUT":
                        found.add(("port " + pin, "port"))
                    continue
                if driver.get(current) == (inst, pin):
                    continue
                if boundary(inst):
                    found.add((module(inst), pin))
                else:
                    for down in net_of_output[inst]:
                        if down not in seen:
                            seen.add(down)
                            queue.append(down)
        return found

    # Sort a net by what it carries
    readout = ("window_manager", "window_fifo", "axil_regs", "status", "window_queue")
    test_ports = {"port scan_en", "port scan_mode"}

    def buffered_from(name):
        for _ in range(200):
            inst, pin = driver.get(name, (None, None))
            if inst is None:
                return None
            if inst == "PIN":
                return "port " + pin
            if not PASS_THROUGH.match(masters[inst]) or len(inputs_of[inst]) != 1:
                return inst
            name = inputs_of[inst][0]
        return None

    def pair(units):
        found = sorted({int(re.match(r"history\[(\d+)\]", unit).group(1)) // 2
                        for unit in units if unit.startswith("history[")})
        return "pair " + "+".join(str(index) for index in found)

    def carried(name):
        net = nets[name]
        if net["use"] == "CLOCK" or name.startswith("clknet"):
            return "clocks", ""
        into = sinks(name)
        functional = {(unit, pin) for unit, pin in into if pin not in ("SCD", "SCE", "RESET_B", "SET_B")}
        if not functional:
            pins = {pin for _, pin in into}
            if pins & {"RESET_B", "SET_B"}:
                return "resets", ""
            if pins:
                return "test nets", ""
        if buffered_from(name) in test_ports:
            return "test nets", ""
        origin = sources(name)
        banks_in = {unit for unit, _ in functional if unit.startswith("history[")}
        banks_out = {unit for unit in origin if unit.startswith("history[")}
        if banks_in and not banks_out:
            if any(unit.startswith("window_manager") for unit in origin):
                return "read address", pair(banks_in)
            return "write data and address", pair(banks_in)
        if banks_out and not banks_in:
            return "read data", pair(banks_out)
        if banks_in and banks_out:
            return "bank to bank", pair(banks_in | banks_out)
        units = {re.sub(r"\[\d+\]", "", unit.split(".")[0]) for unit in origin} | \
            {re.sub(r"\[\d+\]", "", unit.split(".")[0]) for unit, _ in functional}
        detail = " to ".join(["+".join(sorted({re.sub(r"\[\d+\]", "", u.split(".")[0]) for u in origin})),
                              "+".join(sorted({re.sub(r"\[\d+\]", "", u.split(".")[0]) for u, _ in functional}))])
        if any(unit.startswith(readout) for unit in units):
            return "readout and registers", detail
        return "sample logic", detail

    def repaired(name):
        inst = driver.get(name, ("PIN", ""))[0]
        return inst != "PIN" and bool(REPAIR.match(inst))

    # Place the cuts
    banks = sorted((place for inst, place in places.items()
                    if masters[inst] == args.bank), key=lambda place: (place[0], place[1]))
    if len(banks) != 8:
        fail("found %d banks of %s, expected 8" % (len(banks), args.bank))
    bank_width, bank_height = sizes[args.bank]
    columns = sorted({place[0] for place in banks})
    lower = min(place[1] for place in banks)
    upper = max(place[1] for place in banks)
    table = [place for inst, place in places.items() if masters[inst] == args.table]
    if len(table) != 1:
        fail("found %d state tables" % len(table))
    table_top = table[0][1] + sizes[args.table][1]
    cuts = []
    west = None
    for index, x in enumerate(columns):
        gap_west = west if west is not None else x - (columns[1] - columns[0] - bank_width)
        cuts.append(("gap %d, lower half" % index, "y", lower + bank_height / 2, gap_west, x))
        cuts.append(("gap %d, upper half" % index, "y", upper + bank_height / 2, gap_west, x))
        west = x + bank_width
    step = 100.0
    x = args.junction[0]
    while x <= args.junction[1] + 1e-6:
        cuts.append(("junction at x = %.0f" % x, "x", x, table_top, lower))
        x += step

    def crossing_wires(cut):
        label, axis, position, low, high = cut
        layers = VERTICAL if axis == "y" else HORIZONTAL
        found = set()
        for name, net in nets.items():
            for layer, x0, y0, x1, y1 in net["segments"]:
                if layer not in layers:
                    continue
                if axis == "y" and x0 == x1 and low <= x0 <= high and min(y0, y1) < position < max(y0, y1):
                    found.add(name)
                    break
                if axis == "x" and y0 == y1 and low <= y0 <= high and min(x0, x1) < position < max(x0, x1):
                    found.add(name)
                    break
        return found

    def crossing_guides(cut):
        label, axis, position, low, high = cut
        layers = VERTICAL if axis == "y" else HORIZONTAL
        position = int(position * 1000)
        low, high = int(low * 1000), int(high * 1000)
        found = set()
        for name, boxes in guides.items():
            for layer, x0, y0, x1, y1 in boxes:
                if layer not in layers:
                    continue
                if axis == "y" and x0 < high and x1 > low and y0 < position < y1 and (y1 - y0) > (x1 - x0):
                    found.add(name)
                    break
                if axis == "x" and y0 < high and y1 > low and x0 < position < x1 and (x1 - x0) > (y1 - y0):
                    found.add(name)
                    break
        return found

    def supply(cut):
        label, axis, position, low, high = cut
        layers = VERTICAL if axis == "y" else HORIZONTAL
        total = 0.0
        for layer in layers:
            if layer not in pitches:
                fail("no pitch for " + layer)
            total += (high - low) / pitches[layer] * (1.0 - adjustment.get(layer, 0.0))
        return total

    # Count the global router's capacity across a cut
    # Each gcell edge holds a whole number of tracks a layer after the
    # adjustment, and a gcell that a macro covers in part keeps that part.
    def capacity(cut):
        label, axis, position, low, high = cut
        layers = VERTICAL if axis == "y" else HORIZONTAL
        per_gcell = sum(int(gcell / pitches[layer] * (1.0 - adjustment.get(layer, 0.0)) + 1e-9)
                        for layer in layers)
        total = 0.0
        start = int(low // gcell)
        for index in range(start, int(high // gcell) + 1):
            x0 = max(low, index * gcell)
            x1 = min(high, (index + 1) * gcell)
            if x1 > x0:
                total += per_gcell * (x1 - x0) / gcell
        return total

    def overflow(cut):
        label, axis, position, low, high = cut
        direction = "Vertical" if axis == "y" else "Horizontal"
        total = 0
        for cell in cells:
            x0, y0, x1, y1 = cell["box"]
            if cell["direction"] != direction:
                continue
            if axis == "y" and x0 < high and x1 > low and y0 <= position < y1:
                total += cell["overflow"]
            if axis == "x" and y0 < high and y1 > low and x0 <= position < x1:
                total += cell["overflow"]
        return total

    # Count each cut
    kinds = ["write data and address", "read address", "read data", "readout and registers", "sample logic",
             "clocks", "resets", "test nets", "bank to bank"]
    print("crossings: banks at x =", ", ".join("%.2f" % x for x in columns),
          "y = %.2f and %.2f, %.2f x %.2f um" % (lower, upper, bank_width, bank_height))
    print("crossings: adjustments", ", ".join("%s %.2f" % item for item in sorted(adjustment.items())))
    header = ["cut", "tracks", "capacity", "routed", "guides", "overflow"] + kinds + ["repair buffers"]
    print("\t".join(header))
    details = []
    for cut in cuts:
        wires = crossing_wires(cut)
        demand = crossing_guides(cut)
        sorted_wires = {name: carried(name) for name in demand}
        counts = collections.Counter(kind for kind, _ in sorted_wires.values())
        row = [cut[0], "%.0f" % supply(cut), "%.0f" % capacity(cut), str(len(wires)), str(len(demand)), str(overflow(cut))]
        row += [str(counts.get(kind, 0)) for kind in kinds]
        row.append(str(sum(1 for name in demand if repaired(name))))
        print("\t".join(row))
        unknown = set(counts) - set(kinds)
        if unknown:
            fail("unsorted kinds " + ", ".join(sorted(unknown)))
        detail = collections.Counter((kind, text) for kind, text in sorted_wires.values() if text)
        details.append((cut[0], detail))
    print()
    for label, detail in details:
        print(label + ": " + "; ".join("%s %s %d" % (kind, text, count)
                                       for (kind, text), count in detail.most_common(8)))


if __name__ == "__main__":
    main()
