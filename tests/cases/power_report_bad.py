#!/usr/bin/env python3
"""Power report with one bad line."""

import sys

# absent: a copy of a buffer's line under a name that no netlist has
# unparsed: a buffer's line without its total
ABSENT_NAME = "rebuffer_absent_from_netlist"
CELL = "sg13g2_buf_2"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("absent", "unparsed"):
        sys.exit("usage: power_report_bad.py absent|unparsed INSTANCES_TSV OUTPUT")
    mode, source_path, output_path = sys.argv[1:]
    with open(source_path) as source:
        lines = source.read().splitlines()

    # Pick the middle buffer
    found = [number for number, line in enumerate(lines) if line.split("\t")[1:2] == [CELL]]
    if not found:
        sys.exit(f"power_report_bad: no {CELL} in {source_path}")
    chosen = found[len(found) // 2]
    fields = lines[chosen].split("\t")

    if mode == "absent":
        lines.append("\t".join([ABSENT_NAME] + fields[1:]))
        print(f"power_report_bad: added {ABSENT_NAME}, a copy of {fields[0]}")
    else:
        lines[chosen] = "\t".join(fields[:-1])
        print(f"power_report_bad: line {chosen + 1} ({fields[0]}) lost its total")

    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
