#!/usr/bin/env python3
"""Pin order from a routed DEF."""

import re
import sys

COLUMNS = "# edge index port layer x_um y_um, south and north west to east, west and east south to north"
EDGES = ("south", "north", "west", "east")


def fail(message):
    print(f"pin_order: {message}")
    sys.exit(1)


def read_pins(def_path):
    """Return the die size and each signal pin's layer and centre, in microns."""
    units = None
    die = None
    pins = {}
    current = None
    expected = None
    in_pins = False
    try:
        text = open(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = values
                elif words[0] == "PINS":
                    expected = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break

            # Start of a pin
            if words[0] == "-":
                current = {"name": words[1], "use": "SIGNAL", "rects": [], "origin": None}
                pins[words[1]] = current
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                continue
            if current is None:
                fail(f"line {number}: pin data before the first pin")

            # Shapes and placement
            if words[:2] == ["+", "PORT"]:
                continue
            if words[:2] == ["+", "LAYER"]:
                values = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    fail(f"line {number}: cannot read the shape of {current['name']}")
                current["rects"].append((words[2], values))
                continue
            if words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                values = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
                orient = words[-2] if words[-1] == ";" else words[-1]
                if len(values) != 2 or orient != "N":
                    fail(f"line {number}: cannot read the placement of {current['name']}")
                current["origin"] = values
                continue
            if current["use"] in ("POWER", "GROUND"):
                continue
            fail(f"line {number}: cannot read '{line.strip()}'")

    if units is None or die is None or len(die) != 4:
        fail(f"no UNITS or DIEAREA in {def_path}")
    if not in_pins:
        fail(f"no PINS section in {def_path}")
    if expected != len(pins):
        fail(f"{def_path} declares {expected} pins and lists {len(pins)}")

    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["origin"] is None or len(pin["rects"]) != 1:
            fail(f"{name} has no single placed shape")
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        x, y = pin["origin"]
        signals[name] = (layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, signals


def order(def_path):
    """Return the pin order lines, edge by edge."""
    width, height, signals = read_pins(def_path)
    tolerance = 1.0
    edges = {edge: [] for edge in EDGES}
    for name, (layer, x, y) in signals.items():
        if y < tolerance:
            edges["south"].append((x, name, layer, x, y))
        elif y > height - tolerance:
            edges["north"].append((x, name, layer, x, y))
        elif x < tolerance:
            edges["west"].append((y, name, layer, x, y))
        elif x > width - tolerance:
            edges["east"].append((y, name, layer, x, y))
        else:
            fail(f"{name} at ({x:.3f}, {y:.3f}) is on no edge of the die")
    lines = []
    for edge in EDGES:
        for index, (_, name, layer, x, y) in enumerate(sorted(edges[edge])):
            lines.append(f"{edge} {index} {name} {layer} {x:.3f} {y:.3f}")
    return lines


def data_lines(path):
    try:
        with open(path) as text:
            return [line.rstrip("\n") for line in text if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "--check":
        _, def_path, committed = arguments
        layout = order(def_path)
        written = data_lines(committed)
        if not layout:
            print("check pin_order: FAIL (no signal pins in the DEF)")
            sys.exit(1)
        differing = [(index, old, new) for index, (old, new) in enumerate(zip(written, layout)) if old != new]
        if len(written) != len(layout):
            differing.append((min(len(written), len(layout)), f"{len(written)} lines", f"{len(layout)} pins"))
        for index, old, new in differing[:10]:
            print(f"pin_order: line {index + 1}: committed '{old}', layout '{new}'")
        if differing:
            print(f"check pin_order: FAIL ({len(differing)} lines differ from the pins of {def_path})")
            sys.exit(1)
        print(f"check pin_order: PASS ({len(layout)} pins as in the layout)")
        return
    if len(arguments) != 3:
        sys.exit("usage: pin_order.py ROUTED.def OUTPUT GENERATOR | pin_order.py --check ROUTED.def PIN_ORDER")

    def_path, output, generator = arguments
    lines = order(def_path)
    counts = ", ".join(f"{sum(line.startswith(edge + ' ') for line in lines)} {edge}" for edge in EDGES)
    with open(output, "w") as result:
        result.write(f"# Generated by flow/handoff/pin_order.py ({generator}) from the routed DEF of scawtite_trg\n")
        result.write(COLUMNS + "\n")
        result.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(lines)} pins ({counts}) written to {output}")


if __name__ == "__main__":
    main()
