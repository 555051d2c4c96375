#!/usr/bin/env python3
"""Activ fill in the top cell of the chip's GDS, outside every cell."""

import argparse

import klayout.db as db

ACTIV_FILL = (1, 22)
EDGE_SEAL = (39, 0)

# Squares of 4 um on a 5 um pitch, so that a window of fill alone stays
# under the local maximum of 65% (AFil.g3) and the die reaches the global
# minimum of 35% (AFil.g). The kit's own pattern, 3.4 um on the same pitch,
# gave 34.6%. Every square keeps 1.5 um from any cell and from the seal
# ring, which covers the spacing rules to Activ, GatPoly and NWell.
SIZE = 4.0
PITCH = 5.0
CLEARANCE = 1.5

# front-end layers whose density the kit's deck judges, for the figures
# printed at the end (the metals are filled afterwards by the kit's script)
DENSITY_LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    clearance = int(round(CLEARANCE / dbu))

    # free area: inside the seal ring, away from every cell
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        raise SystemExit("activ_fill: no seal ring (EdgeSeal) in the top cell")
    inside = seal.holes().merged() - seal.sized(clearance)
    # The seal ring is an instance in the top cell too, and spans the die.
    cells = db.Region()
    for instance in top.each_inst():
        if instance.bbox().area() < 0.5 * top.bbox().area():
            cells.insert(instance.bbox())
    free = inside - cells.sized(clearance)

    # squares on a fixed grid, each wholly inside the free area
    size = int(round(SIZE / dbu))
    pitch = int(round(PITCH / dbu))
    box = free.bbox()
    squares = db.Region()
    y = box.bottom - box.bottom % pitch
    while y + size <= box.top:
        x = box.left - box.left % pitch
        while x + size <= box.right:
            squares.insert(db.Box(x, y, x + size, y + size))
            x += pitch
        y += pitch
    squares = squares.inside(free)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(squares)
    print(f"activ_fill: {squares.count()} squares, {squares.area() * dbu * dbu / 1e6:.3f} mm2")

    # densities over the die, as the kit's deck counts them
    area = top.bbox().area()
    for name, layers in DENSITY_LAYERS.items():
        region = db.Region()
        for layer in layers:
            region += db.Region(top.begin_shapes_rec(layout.layer(*layer)))
        print(f"activ_fill: density {name} {100.0 * region.merged().area() / area:.1f}%")

    layout.write(args.output)


if __name__ == "__main__":
    main()
