#!/usr/bin/env python3
"""Unproved points of the revision against the released RTL."""

import argparse
import collections
import re
import sys

EXPECTED = [
    "status.queue_drop_count",
    "window_manager.replaced_count",
    "window_manager.replaced_gray",
    "window_manager.stale_count",
    "window_manager.stale_gray",
]
WIDTH = 16

# Points of the low-power respin against the revision's RTL
# The event line is a ring, so its rows, the condition registers behind them
# and the match count and stamp index behind those hold the words in another
# order and cannot pair with the revision's registers. The ring's pointers
# exist in the respin alone.
RING_EXPECTED = {
    "event_line.line": {"differs", "unmatched"},
    "cond_select.condition_a": {"differs"},
    "cond_select.condition_b": {"differs"},
    "match_reduce.match_count": {"differs", "unmatched", "undecided"},
    "match_reduce.stamp_index": {"differs", "unmatched", "undecided"},
    "event_line.newest": {"only"},
    "cond_select.rotation": {"only"},
}


def read_ring_points(path):
    points = collections.defaultdict(set)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"(differs|unmatched|undecided) registers (\S+?)(?:\[(\d+)\])?", line)
            if match:
                verdict, name, bit = match.groups()
            else:
                match = re.fullmatch(r"only in the final netlist: (\S+?)(?:\[(\d+)\])?", line)
                if not match:
                    sys.exit(f"revision_points: {path}:{number}: unparsed line: {line}")
                verdict = "only"
                name, bit = match.groups()
            points[name].add((verdict, bit))
    return points


def check_ring(equiv_path, rtl_path):
    failures = []
    for label, path in (("equiv", equiv_path), ("rtl", rtl_path)):
        if path is None:
            continue
        points = read_ring_points(path)
        print(f"revision_points: {label}: {path}")
        for name in sorted(points):
            verdicts = sorted({verdict for verdict, bit in points[name]})
            print(f"  {name}: {len(points[name])} points, {', '.join(verdicts)}")
            allowed = RING_EXPECTED.get(name)
            if allowed is None:
                # The rtl check's random runs may leave other points undecided
                if label == "rtl" and verdicts == ["undecided"]:
                    continue
                failures.append(f"{label}: {name} is not a register of the ring")
            elif not set(verdicts) <= allowed:
                failures.append(f"{label}: {name} {', '.join(sorted(set(verdicts) - allowed))}")
        missing = [name for name in ("event_line.line", "cond_select.condition_a", "cond_select.condition_b")
                   if name not in points]
        if missing:
            failures.append(f"{label}: not differing: {', '.join(missing)}")
    if failures:
        print(f"check revision_points: FAIL ({'; '.join(failures)})")
        return 1
    print("check revision_points: PASS (only the ring's registers and those behind them differ)")
    return 0


def read_points(path):
    buses = collections.defaultdict(set)
    other = []
    with open(path) as points:
        for number, line in enumerate(points, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+) (\w+) (\S+?)(?:\[(\d+)\])?", line)
            if not match:
                sys.exit(f"revision_points: {path}:{number}: unparsed line: {line}")
            verdict, kind, name, bit = match.groups()
            if verdict == "differs" and kind == "registers" and bit is not None:
                buses[name].add(int(bit))
            else:
                other.append(line)
    return buses, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", help="points.txt of the equiv check")
    parser.add_argument("--undecided", help="points.txt of the rtl check, whose undecided points are listed")
    parser.add_argument("--none", action="store_true", help="no register may differ, as for a respin of the same function")
    parser.add_argument("--ring", action="store_true", help="only the registers of the respin's ring may differ")
    arguments = parser.parse_args()
    if arguments.ring:
        return check_ring(arguments.points, arguments.undecided)

    # Sort the differing registers by bus
    buses, other = read_points(arguments.points)
    print(f"revision_points: {arguments.points}")
    for name in sorted(buses):
        print(f"  differs {name}[{WIDTH - 1}:0]: {len(buses[name])} bits")
    for line in other:
        print(f"  {line}")

    # List what the random runs decide
    if arguments.undecided:
        rtl_buses, rtl_other = read_points(arguments.undecided)
        undecided = collections.Counter(re.sub(r"\[\d+\]$", "", line.split()[-1]) for line in rtl_other)
        for name, count in sorted(undecided.items()):
            print(f"  rtl undecided {name}: {count} bits")
        if rtl_buses != buses:
            print("check revision_points: FAIL (the rtl check differs on other registers than equiv)")
            return 1

    # Compare with the five buses, or with none
    expected = [] if arguments.none else EXPECTED
    wrong = [f"{name} ({len(bits)} bits)" for name, bits in buses.items()
             if name not in expected or bits != set(range(WIDTH))]
    missing = [name for name in expected if name not in buses]
    if wrong or missing or other:
        reasons = []
        if wrong:
            reasons.append("unexpected: " + ", ".join(sorted(wrong)))
        if missing:
            reasons.append("not differing: " + ", ".join(missing))
        if other:
            reasons.append(f"{len(other)} other points")
        print(f"check revision_points: FAIL ({'; '.join(reasons)})")
        return 1
    if arguments.none:
        print("check revision_points: PASS (no register differs)")
    else:
        print(f"check revision_points: PASS (exactly the {len(EXPECTED)} buses differ, every bit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
