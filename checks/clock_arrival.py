#!/usr/bin/env python3
"""Mean clock arrival against the grade"""
import argparse
import hashlib
import json
import os
import re
import sys

# The chip balances the block's neighbours to the grade's mean arrival, so a
# block that replaces the grade must arrive within this of it.
LIMIT_PS = 50.0

FIGURE = re.compile(r"^arrival: (\S+) (\S+) (-?\d+\.\d+)$")
NUMBER = re.compile(r"^-?\d+\.\d+$")


def fail(text):
    print(f"check clock_arrival: FAIL ({text})")
    sys.exit(1)


def read_reference(path):
    """Return the corners and {(clock, corner): ns} of the reference table."""
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        fail(f"cannot read {error.filename}")
    rows = [line.split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if not any(line.startswith("#") for line in lines) or len(rows) < 2 or rows[0][0] != "clock":
        fail(f"{path} has no source line, or no header row starting with 'clock'")
    corners = rows[0][1:]
    figures = {}
    for row in rows[1:]:
        if len(row) != len(corners) + 1 or not all(NUMBER.match(value) for value in row[1:]):
            fail(f"unparsed row in {path}: '{chr(9).join(row)}'")
        if any(clock == row[0] for clock, _ in figures):
            fail(f"{row[0]} has two rows in {path}")
        for corner, value in zip(corners, row[1:]):
            figures[(row[0], corner)] = float(value)
    return corners, figures


def read_measurements(paths):
    """Return {(clock, corner): ns} from the sessions' logs."""
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {error.filename}")
        for line in lines:
            if not line.startswith("arrival:"):
                continue
            match = FIGURE.match(line)
            if not match:
                fail(f"unparsed line in {path}: '{line}'")
            key = (match.group(1), match.group(2))
            if key in figures:
                fail(f"{key[0]} at {key[1]} measured twice")
            figures[key] = float(match.group(3))
            if figures[key] <= 0.0:
                fail(f"no arrival of {key[0]} at {key[1]} in {path}: '{line}'")
    return figures


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    corners, grade = read_reference(args.reference)
    measured = read_measurements(args.logs)
    print(f"clock_arrival: {len(grade)} figures of the grade at {', '.join(corners)}, {len(measured)} measured")

    # Check that the sign-off run extracted its parasitics from this layout
    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(report_path) as text:
            report = json.load(text)
        judged = set(report["inputs"].values())
        layout_hash = digest(args.layout)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        fail(f"cannot read the sign-off report {report_path} or the layout {args.layout}: {error}")
    if layout_hash not in judged:
        fail(f"the sign-off run in {args.signoff} did not judge {args.layout}")
    print(f"clock_arrival: sign-off run {report.get('name', args.signoff)} judged {os.path.basename(args.layout)}")

    # Compare every figure
    missing = [key for key in grade if key not in measured]
    extra = [key for key in measured if key not in grade]
    print(f"{'clock':<12} {'corner':<16} {'grade ns':>9} {'measured ns':>12} {'difference ps':>14}")
    worst = None
    over = []
    for key in grade:
        clock, corner = key
        if key not in measured:
            print(f"{clock:<12} {corner:<16} {grade[key]:>9.3f} {'missing':>12} {'':>14}")
            continue
        difference = 1000.0 * (measured[key] - grade[key])
        mark = "  over" if abs(difference) > LIMIT_PS else ""
        print(f"{clock:<12} {corner:<16} {grade[key]:>9.3f} {measured[key]:>12.4f} {difference:>+14.1f}{mark}")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, clock, corner)
        if abs(difference) > LIMIT_PS:
            over.append(key)

    # Judge
    if missing:
        names = ", ".join(f"{clock} at {corner}" for clock, corner in missing)
        fail(f"{len(missing)} of {len(grade)} figures missing: {names}")
    if extra:
        names = ", ".join(f"{clock} at {corner}" for clock, corner in extra)
        fail(f"no figure of the grade for {names}")
    difference, clock, corner = worst
    if over:
        fail(f"largest difference {abs(difference):.1f} ps, {clock} at {corner}, {len(over)} of {len(grade)} "
             f"figures over the limit of {LIMIT_PS:g} ps")
    print(f"check clock_arrival: PASS (largest difference {abs(difference):.1f} ps, limit {LIMIT_PS:g} ps)")


if __name__ == "__main__":
    main()
