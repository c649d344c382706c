#!/usr/bin/env python3
"""ECO layout changes"""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Return {instance: (master, status, x, y, orient)} and {net: (pins, wiring hash)}."""
    cells, nets = {}, {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "cells"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "cells":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells[name] = (master, status, int(x), int(y), orient)
                elif line.strip().startswith("- "):
                    sys.exit(f"layout_changes: unread component line in {path}: {line.strip()}")
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    statement = []
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    head, _, wiring = text.partition("+")
                    words = head.split()
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
                    nets[words[1]] = (tuple(sorted(pins)), hashlib.sha1(wiring.encode()).hexdigest())
    if not cells:
        sys.exit(f"layout_changes: no components in {path}")
    if not nets:
        sys.exit(f"layout_changes: no nets in {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="fill cell masters, left out of the counts")
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    banned = [line.strip() for line in open(args.dont_use) if line.strip() and not line.startswith("#")]
    fill = set(args.fill)
    frozen_cells, frozen_nets = read_def(args.frozen)
    eco_cells, eco_nets = read_def(args.eco)
    frozen_cells = {name: cell for name, cell in frozen_cells.items() if cell[0] not in fill}
    eco_cells = {name: cell for name, cell in eco_cells.items() if cell[0] not in fill}

    # Compare the cells
    added = [name for name in eco_cells if name not in frozen_cells]
    removed = [name for name in frozen_cells if name not in eco_cells]
    kept = [name for name in eco_cells if name in frozen_cells]
    resized = [name for name in kept if eco_cells[name][0] != frozen_cells[name][0]]
    moved = [name for name in kept if eco_cells[name][2:] != frozen_cells[name][2:]]

    # Compare the nets
    new_nets = [name for name in eco_nets if name not in frozen_nets]
    gone_nets = [name for name in frozen_nets if name not in eco_nets]
    rewired = [name for name in eco_nets if name in frozen_nets and eco_nets[name][0] != frozen_nets[name][0]]
    rerouted = [name for name in eco_nets if name in frozen_nets and eco_nets[name][1] != frozen_nets[name][1]]

    # Count banned and hold cells
    def banned_count(cells):
        return sum(1 for cell in cells.values() if cell[0] in banned)

    def hold_count(cells):
        return sum(1 for name, cell in cells.items()
                   if name.startswith(args.hold_prefix) or cell[0].startswith("sg13g2_dlygate"))

    macros = [name for name, cell in frozen_cells.items() if cell[0].startswith("RM_IHPSG13")]
    macros_moved = [name for name in macros if eco_cells.get(name) != frozen_cells[name]]

    print(f"eco: {len(frozen_cells)} cells in the frozen layout and {len(eco_cells)} in the ECO's, fill cells aside")
    print(f"eco: banned instances {banned_count(frozen_cells)} before, {banned_count(eco_cells)} after")
    print(f"eco: hold cells {hold_count(frozen_cells)} before, {hold_count(eco_cells)} after")
    print(f"eco: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"eco: nets added {len(new_nets)}, removed {len(gone_nets)}, with other pins {len(rewired)}, "
          f"rerouted {len(rerouted)} of {len(frozen_nets)}")
    print(f"eco: SRAMs moved {len(macros_moved)} of {len(macros)}")
    for name in moved[:10]:
        print(f"eco: moved {name} from {frozen_cells[name][2:]} to {eco_cells[name][2:]}")


if __name__ == "__main__":
    main()
