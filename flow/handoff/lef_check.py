#!/usr/bin/env python3
"""Abstract against the layout and the netlist."""

import re
import sys

# Layers that the block uses, from the cell rails to its own supply straps
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
# Layer left to the chip
CHIP_LAYER = "TopMetal2"
TOLERANCE_UM = 0.005

problems = []


def problem(text):
    problems.append(text)
    if len(problems) <= 20:
        print(f"lef: {text}")


def stop(text):
    print(f"check lef: FAIL ({text})")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def read_lef(path, cell):
    """Return the size, pins and obstructions of the cell's macro."""
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        stop(f"no MACRO {cell} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        stop(f"no SIZE in MACRO {cell}")

    # Pins with their direction, use, antenna data and shapes by layer
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "antenna": set(re.findall(r"(ANTENNA\w+)", pin_body)),
            "shapes": shapes(pin_body),
        }
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        stop(f"{declared} PIN statements and {len(pins)} readable pins in MACRO {cell}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    blocked = shapes(obstruction.group(1)) if obstruction else {}
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def shapes(text):
    """Return RECT shapes by layer."""
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return found


def read_def_pins(path):
    """Return the die size and each pin's direction, use, layer and centre."""
    units = None
    die = None
    pins = {}
    current = None
    with open(path) as text:
        in_pins = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = {"direction": None, "use": "SIGNAL", "rects": [], "origin": None}
                pins[words[1]] = current
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
            elif in_pins and words[:2] == ["+", "LAYER"] and current is not None:
                current["rects"].append((words[2], [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]))
            elif in_pins and words[0] == "+" and words[1] in ("FIXED", "PLACED") and current is not None:
                current["origin"] = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
    if units is None or not die or not pins:
        stop(f"no units, die or pins in {path}")
    centres = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            centres[name] = (pin["direction"], pin["use"], None, None)
            continue
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        x, y = pin["origin"]
        centres[name] = (pin["direction"], pin["use"], layer,
                         ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units))
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), centres


def read_netlist_ports(path, cell):
    """Return the top module's ports, bit by bit."""
    text = read_text(path)
    module = re.search(rf"^module {re.escape(cell)}\s*\(.*?\);\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        stop(f"no module {cell} in {path}")
    ports = {}
    for direction, left, right, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
        if left:
            low, high = sorted((int(left), int(right)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: lef_check.py ABSTRACT.lef ROUTED.def NETLIST.v UNREAD_INPUTS")
    lef_path, def_path, netlist_path, unread = sys.argv[1:]
    unread = set(unread.split())
    cell = "scawtite_trg"

    size, pins, blocked = read_lef(lef_path, cell)
    die, layout = read_def_pins(def_path)
    ports = read_netlist_ports(netlist_path, cell)
    print(f"lef: {len(pins)} pins in the abstract, {len(layout)} in the layout, {len(ports)} ports in the netlist")

    # Outline
    if abs(size[0] - die[0]) > TOLERANCE_UM or abs(size[1] - die[1]) > TOLERANCE_UM:
        problem(f"size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")

    # Every port, and nothing else
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        problem(f"port {name} of the netlist has no pin")
    for name in sorted(signals - set(ports)):
        problem(f"pin {name} is no port of the netlist")
    for name in sorted(set(layout) - set(pins)):
        problem(f"layout pin {name} is missing")
    for name in sorted(set(pins) - set(layout)):
        problem(f"pin {name} is not in the layout")

    # Direction, place and antenna data of the signal pins
    for name in sorted(signals & set(layout)):
        pin = pins[name]
        direction, _, layer, centre = layout[name]
        if pin["direction"] != direction or (name in ports and ports[name] != direction):
            problem(f"{name} is {pin['direction']} in the abstract and {direction} in the layout")
        rects = pin["shapes"].get(layer, [])
        if not any(abs((x0 + x1) / 2 - centre[0]) <= TOLERANCE_UM and abs((y0 + y1) / 2 - centre[1]) <= TOLERANCE_UM
                   for x0, y0, x1, y1 in rects):
            problem(f"{name} has no {layer} shape at ({centre[0]:.3f}, {centre[1]:.3f})")
        if direction == "OUTPUT" and "ANTENNADIFFAREA" not in pin["antenna"]:
            problem(f"output {name} has no antenna diffusion area")
        if direction == "INPUT" and name not in unread and "ANTENNAGATEAREA" not in pin["antenna"]:
            problem(f"input {name} has no antenna gate area")

    # Supply pins on TopMetal1
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            problem(f"no supply pin {name}")
            continue
        straps = pins[name]["shapes"].get("TopMetal1", [])
        if pins[name]["use"] != use or not straps:
            problem(f"{name} is no {use} pin with TopMetal1 straps")
        else:
            print(f"lef: {name} has {len(straps)} TopMetal1 straps")

    # Obstructions over the whole die, none on the chip's layer
    for layer in BLOCK_LAYERS:
        if not any(x0 <= 0 and y0 <= 0 and x1 >= die[0] - TOLERANCE_UM and y1 >= die[1] - TOLERANCE_UM
                   for x0, y0, x1, y1 in blocked.get(layer, [])):
            problem(f"{layer} is not blocked over the whole die")
    if CHIP_LAYER in blocked or any(CHIP_LAYER in pin["shapes"] for pin in pins.values()):
        problem(f"the abstract has shapes on {CHIP_LAYER}")

    if len(problems) == 1:
        stop(f"1 problem: {problems[0]}")
    if problems:
        stop(f"{len(problems)} problems, first: {problems[0]}")
    print(f"check lef: PASS ({len(signals)} signal pins as in the layout and the netlist, "
          f"{len(BLOCK_LAYERS)} layers blocked, {CHIP_LAYER} free)")


if __name__ == "__main__":
    main()
