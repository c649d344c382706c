#!/usr/bin/env python3
"""SRAM places against the frozen layout"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_places(path, masters):
    """Return {instance: (master, status, x, y, orient)} of the macros in a DEF."""
    places = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name, master, status, x, y, orient = match.groups()
                    places[name] = (master, status, int(x), int(y), orient)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()

    try:
        frozen = macro_places(args.frozen, set(args.macros))
        eco = macro_places(args.eco, set(args.macros))
    except OSError as error:
        print(f"check sram_places: FAIL (cannot read {error.filename})")
        sys.exit(1)
    print(f"sram: {len(frozen)} SRAMs in {args.frozen}, {len(eco)} in {args.eco}")
    if not frozen:
        print("check sram_places: FAIL (no SRAM in the frozen layout)")
        sys.exit(1)

    # Compare each SRAM's master, status, origin and orientation
    faults = []
    for name, place in sorted(frozen.items()):
        if name not in eco:
            faults.append(f"{name} is missing")
        elif eco[name] != place:
            faults.append(f"{name} at {eco[name][1:]} instead of {place[1:]}")
    for name in sorted(set(eco) - set(frozen)):
        faults.append(f"{name} is new")
    for fault in faults:
        print(f"sram: {fault}")
    if faults:
        print(f"check sram_places: FAIL ({len(faults)} of {len(frozen)} SRAMs differ from the frozen layout)")
        sys.exit(1)
    print(f"check sram_places: PASS (all {len(frozen)} SRAMs keep the frozen layout's place and orientation)")


if __name__ == "__main__":
    main()
