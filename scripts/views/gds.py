#!/usr/bin/env python3
"""Read back the chip's GDS with KLayout, and list its bond pad openings.

  gds.py GDS LYP TOP OPENINGS

Reads GDS, requires exactly one top cell named TOP, and prints the top
cell, its size and the number of layers. The bond pad openings are the
rectangles of the passivation opening layer (Passiv.drawing, whose number
is taken from the kit's layer properties file LYP), merged, that lie on
the top pad metal (TopMetal2.drawing); other passivation shapes, such as
the seal ring's, are counted apart. Their boxes, in um from the die
origin, go to OPENINGS, one "x0 y0 x1 y1" line each. Any failure exits
with status 1.
"""

import re
import sys

import klayout.db as db


def layer_numbers(lyp):
    with open(lyp) as handle:
        text = handle.read()
    numbers = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = source.split("/")
        numbers[name] = (int(layer), int(datatype))
    return numbers


def fail(message):
    print(f"gds.py: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, lyp, top_name, openings_path = sys.argv[1:]
    numbers = layer_numbers(lyp)
    for name in ("Passiv.drawing", "TopMetal2.drawing"):
        if name not in numbers:
            fail(f"no layer {name} in {lyp}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"top cells {tops}, expected [{top_name}]")
    top = layout.top_cell()
    layers = [info for info in layout.layer_infos() if not db.Region(top.begin_shapes_rec(layout.layer(info))).is_empty()]
    box = top.dbbox()
    print(f"gds: {path}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(layers)} layers drawn, {layout.cells()} cells")

    def region(name):
        layer, datatype = numbers[name]
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"no shapes on {name} ({layer}/{datatype})")
        return db.Region(top.begin_shapes_rec(index)).merged()

    passivation = region("Passiv.drawing")
    metal = region("TopMetal2.drawing")
    unit = layout.dbu
    lines = []
    others = 0
    for polygon in passivation.each():
        if polygon.is_box() and (db.Region(polygon) - metal).is_empty():
            opening = polygon.bbox()
            lines.append(f"{opening.left * unit:.3f} {opening.bottom * unit:.3f} "
                         f"{opening.right * unit:.3f} {opening.top * unit:.3f}")
        else:
            others += 1
    if not lines:
        fail("no bond pad openings")
    with open(openings_path, "w") as handle:
        handle.write("\n".join(sorted(lines)) + "\n")
    print(f"gds: {len(lines)} bond pad openings on TopMetal2, written to {openings_path}; "
          f"{others} other passivation shapes (the seal ring)")


if __name__ == "__main__":
    main()
