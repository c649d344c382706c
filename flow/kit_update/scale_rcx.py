#!/usr/bin/env python3
"""Kit update extraction rules"""
import re
import sys

SCALED_LAYERS = {1, 2, 3, 4, 5}


def main(scale, source, target):
    scale = float(scale)
    layer, scaled = None, 0
    out = []
    for line in open(source):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            # Resistance tables keep their values; capacitance tables are scaled
            layer = int(header.group(1)) if header.group(2) != "RESOVER" else None
        words = line.split()
        if layer in SCALED_LAYERS and len(words) == 4 and re.fullmatch(r"[-\d.eE]+", words[0]):
            # A row holds distance, coupling, fringe and resistance
            words[1] = "%g" % (float(words[1]) * scale)
            words[2] = "%g" % (float(words[2]) * scale)
            line = " ".join(words) + "\n"
            scaled += 1
        out.append(line)
    with open(target, "w") as handle:
        handle.writelines(out)
    print("extraction rules: %d capacitance rows of Metal1 to Metal5 scaled by %g" % (scaled, scale))


if __name__ == "__main__":
    main(*sys.argv[1:4])
