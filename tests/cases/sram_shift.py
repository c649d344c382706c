#!/usr/bin/env python3
"""Layout with one SRAM moved by one site."""

import re
import sys

SITE_DBU = 480


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_shift.py DEF OUTPUT")
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as result:
        moved = None
        for line in source:
            match = re.match(r"^(\s*-\s+(\S+)\s+RM_IHPSG13_\S+\s.*?\(\s*)(-?\d+)(\s)", line)
            if match and moved is None:
                moved = match.group(2)
                line = match.group(1) + str(int(match.group(3)) + SITE_DBU) + match.group(4) + line[match.end():]
            result.write(line)
    if moved is None:
        sys.exit(f"sram_shift: no SRAM in {sys.argv[1]}")
    print(f"sram_shift: moved {moved} by one site to the east")


if __name__ == "__main__":
    main()
