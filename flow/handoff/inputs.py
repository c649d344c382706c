#!/usr/bin/env python3
"""Inputs of one level's hand-off."""

import argparse
import hashlib
import json
import os
import sys


def fail(level, text):
    print(f"handoff: {level}: {text}")
    sys.exit(1)


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--stamp", required=True)
    options = parser.parse_args()
    level = options.level

    # Find every input
    layout_files = {"DEF": options.layout, "netlist": options.netlist, "GDS": options.gds,
                    "scan chain report": options.chains}
    run = options.signoff
    run_files = {"sign-off report": os.path.join(run, "report.json")}
    for corner in options.corners.split():
        run_files[f"{corner} SPEF"] = os.path.join(run, "parasitics", f"{corner}.spef")
        for mode in options.modes.split():
            for name in ("setup.rpt", "hold.rpt", "effective.sdc"):
                run_files[f"{mode} {corner} {name}"] = os.path.join(run, "timing", mode, corner, name)
    for net in ("VDD", "VSS"):
        run_files[f"{net} drop log"] = os.path.join(run, "ir", f"{net}.log")
        run_files[f"{net} node voltages"] = os.path.join(run, "ir", f"{net}.voltage.csv")
    for what, path in {**layout_files, **run_files}.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(level, f"no {what} at {path}")

    # Check that sign-off judged this layout
    try:
        with open(run_files["sign-off report"]) as text:
            report = json.load(text)
        judged = set(report["inputs"].values())
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        fail(level, f"cannot read the sign-off report {run_files['sign-off report']}: {error}")
    hashes = {path: digest(path) for path in sorted(set(layout_files.values()) | set(run_files.values()))}
    for what in ("DEF", "GDS"):
        if hashes[layout_files[what]] not in judged:
            fail(level, f"the sign-off run in {run} did not judge the {what} {layout_files[what]}")
    print(f"handoff: {level}: sign-off run {report.get('name', run)} judged this DEF and GDS, verdict {verdict}")

    # Rewrite the stamp only when an input changed
    lines = "".join(f"{hashes[path]}  {path}\n" for path in sorted(hashes))
    try:
        with open(options.stamp) as old:
            if old.read() == lines:
                return
    except OSError:
        pass
    os.makedirs(os.path.dirname(options.stamp), exist_ok=True)
    with open(options.stamp, "w") as stamp:
        stamp.write(lines)
    print(f"handoff: {level}: inputs changed")


if __name__ == "__main__":
    main()
