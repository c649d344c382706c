#!/usr/bin/env python3
"""Masks changed between two GDS files"""

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ROUTING = [f"Metal{n}" for n in range(1, 6)] + [f"Via{n}" for n in range(1, 5)]
TOP = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
ALWAYS = ROUTING + ["TopVia1", "TopMetal1"]


def fail(message):
    print(f"mask_changes: FAIL ({message})")
    sys.exit(1)


def read_names(path):
    """Layer and purpose of each GDS layer and datatype of the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"no named layers in {path}")
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, 1 expected")
    return layout, tops[0]


def drawn_layers(layout, top):
    """Layer and datatype of every layer that holds a shape under the top cell."""
    drawn = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            drawn[(info.layer, info.datatype)] = index
    return drawn


def texts(layout, top, index):
    """Every label of one layer, flat, counted by string and place."""
    found = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def label_digests(layout, index):
    """A digest of the labels under each cell on one layer, None for a cell without any."""
    digests = {}
    if not any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in layout.each_cell()):
        return {cell.cell_index(): None for cell in layout.each_cell()}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        local = sorted((shape.text.string, shape.text.x, shape.text.y)
                       for shape in cell.shapes(index).each(db.Shapes.STexts))
        children = []
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if child is None:
                continue
            array = instance.cell_inst
            children.append((child, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb))
        if local or children:
            digests[cell_index] = hashlib.sha256(repr((local, sorted(children))).encode()).hexdigest()
        else:
            digests[cell_index] = None
    return digests


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def layer_class(name):
    if name in ROUTING:
        return "routing"
    if name in TOP:
        return "top"
    return "base"


def table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [f".. table:: {caption}", "", "   " + rule, "   " + line(header), "   " + rule] \
        + ["   " + line(row) for row in rows] + ["   " + rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Masks changed between two GDS files, layer by layer")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--before-name", default="the released layout", help="name of the first layout in the text")
    parser.add_argument("--after-name", default="the revision", help="name of the second layout in the text")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of its revision")
    parser.add_argument("output", help="RST file to write")
    arguments = parser.parse_args()
    started = time.time()

    # Read the layer names and both layouts
    names = read_names(arguments.layers)
    print(f"mask_changes: {len(names)} named layers in {arguments.layers}")
    before, before_top = read_gds(arguments.before)
    after, after_top = read_gds(arguments.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} in {arguments.before}, {after_top.name} in {arguments.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu} um")
    before_drawn = drawn_layers(before, before_top)
    after_drawn = drawn_layers(after, after_top)
    print(f"mask_changes: top cell {before_top.name}, {len(before_drawn)} layers drawn in {arguments.before}, "
          f"{len(after_drawn)} in {arguments.after}")

    # Compare each layer and datatype
    # The shapes are compared by an XOR of the two hierarchies, so a shape split
    # or merged differently is no change. Labels are compared by string and place,
    # cell by cell, and flat only where the two hierarchies differ, since a flat
    # walk through the SRAM arrays takes minutes.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changes = {}
    for layer, datatype in sorted(set(before_drawn) | set(after_drawn)):
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        before_index = before.layer(layer, datatype)
        after_index = after.layer(layer, datatype)
        shapes_before = db.Region(before_top.begin_shapes_rec(before_index), store)
        shapes_after = db.Region(after_top.begin_shapes_rec(after_index), store)
        difference = shapes_before ^ shapes_after
        area = difference.area() * before.dbu * before.dbu
        pieces = difference.count()
        labels = 0
        if label_digests(before, before_index)[before_top.cell_index()] \
                != label_digests(after, after_index)[after_top.cell_index()]:
            labels_before = texts(before, before_top, before_index)
            labels_after = texts(after, after_top, after_index)
            labels = sum(((labels_before - labels_after) + (labels_after - labels_before)).values())
        changed = pieces > 0 or labels > 0
        what = []
        if pieces:
            what.append(f"{count(pieces, 'shape')}, {area:.3f} um2")
        if labels:
            what.append(count(labels, "label"))
        purpose = name.split(".", 1)[1] if "." in name else ""
        text = f"{purpose} {layer}/{datatype}".strip()
        print(f"mask_changes: {name} {layer}/{datatype} {'changed, ' + ', '.join(what) if changed else 'unchanged'}",
              flush=True)
        changes.setdefault(name.split(".", 1)[0], []).append((text, changed, ", ".join(what)))

    # Name each layer, also the routing layers that neither layout draws
    rows = []
    order = {name: index for index, name in enumerate(ALWAYS)}
    for layer in sorted(set(changes) | set(ALWAYS), key=lambda name: (order.get(name, len(order)), name.lower())):
        entries = changes.get(layer, [])
        if not entries:
            rows.append([layer, layer_class(layer), "none", "not drawn", ""])
            continue
        changed = [entry for entry in entries if entry[1]]
        gds = ", ".join(entry[0] for entry in entries)
        result = "changed" if changed else "unchanged"
        detail = "; ".join(f"{entry[0]}: {entry[2]}" for entry in changed)
        rows.append([layer, layer_class(layer), gds, result, detail])

    # Summarize
    changed = [row[0] for row in rows if row[3] == "changed"]
    base = [row[0] for row in rows if row[3] == "changed" and row[1] == "base"]
    drawn = [row for row in rows if row[3] != "not drawn"]
    for row in rows:
        print(f"mask_changes: {row[0]} ({row[1]}) {row[3]}{': ' + row[4] if row[4] else ''}")
    lines = [
        "The table below is written by ``make mask-changes`` (``flow/handoff/mask_changes.py``), which",
        f"compares the GDS of {arguments.after_name} with that of {arguments.before_name}, layer by layer.",
        "Every datatype is compared, pins and labels included, by an XOR of the shapes and a match of",
        "the labels. A differing shape is a piece of the XOR.",
        "",
    ]
    lines += table("Masks changed by the revision", ["Layer", "Class", "GDS layers", "Result", "Differences"],
                   [[row[0], row[1], row[2], row[3], row[4] or "none"] for row in rows])
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"mask_changes: wrote {arguments.output}")
    print(f"mask_changes: {len(changed)} of {len(drawn)} drawn layers changed"
          f"{': ' + ', '.join(changed) if changed else ''}; "
          f"{'base layers changed: ' + ', '.join(base) if base else 'every base layer unchanged'}, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
