#!/usr/bin/env python3
"""Congestion picture of the derivative"""

import argparse
import re
import struct
import sys
import zlib

from crossings import fail, read_congestion


# Read the die and the macros' boxes
def read_outline(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("no DIEAREA in " + def_path)
    die = [int(value) / units for value in die.groups()]
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


# Write an RGB picture
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_outline(args.def_file, args.lef)
    cells = read_congestion(args.congestion)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(args.width * height * 3)

    def fill(box, colour, add=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(args.width, max(x0 + 1, int(round((box[2] - die[0]) * scale))))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int(round((die[3] - box[1]) * scale))))
        for row in range(y0, y1):
            for column in range(x0, x1):
                index = (row * args.width + column) * 3
                for channel in range(3):
                    value = pixels[index + channel] + colour[channel] if add else colour[channel]
                    pixels[index + channel] = min(255, value)

    # Draw the core, the macros and each congested gcell
    # Red is overflow on the vertical layers, green on the horizontal ones,
    # each brighter up to ten tracks over.
    fill(die, (24, 24, 24))
    for box in macros:
        fill(box, (70, 70, 90))
    for cell in cells:
        level = min(cell["overflow"], 10) / 10.0
        shade = int(80 + 175 * level)
        fill(cell["box"], (shade, 0, 0) if cell["direction"] == "Vertical" else (0, shade, 0), add=True)
    write_png(args.out, args.width, height, pixels)
    print("congestion picture: %d congested gcells drawn, %d x %d pixels, %s" % (len(cells), args.width, height, args.out))


if __name__ == "__main__":
    main()
