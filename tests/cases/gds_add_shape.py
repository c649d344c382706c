#!/usr/bin/env python3
"""Copy of a GDS with one shape added on Activ."""

import sys

import klayout.db as db

ACTIV = (1, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_add_shape.py GDS OUTPUT")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()

    # Draw a 2 x 2 um square 3 um inside the lower left corner, below the rows
    corner = top.bbox().p1
    step = int(round(1.0 / layout.dbu))
    square = db.Box(corner.x + 3 * step, corner.y + 3 * step, corner.x + 5 * step, corner.y + 5 * step)
    activ = layout.layer(*ACTIV)
    if not db.Region(top.begin_shapes_rec_touching(activ, square)).is_empty():
        sys.exit("gds_add_shape: Activ is already drawn where the square goes")
    top.shapes(activ).insert(square)
    layout.write(sys.argv[2])
    print(f"gds_add_shape: added a 2 x 2 um square on Activ {ACTIV[0]}/{ACTIV[1]} at "
          f"({square.left * layout.dbu:.3f}, {square.bottom * layout.dbu:.3f}) um in {top.name}")


if __name__ == "__main__":
    main()
