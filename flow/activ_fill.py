#!/usr/bin/env python3
"""Activ and GatPoly fill in the top cell of the chip's GDS, outside every cell."""

import argparse
import os

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# Activ squares of 4 um on a 5 um pitch, so that a window of fill alone stays
# under the local maximum of 65% (AFil.g3) and the die reaches the global
# minimum of 35% (AFil.g). The kit's own pattern, 3.4 um on the same pitch,
# gave 34.6%. Every square keeps 1.5 um from any cell and from the seal
# ring, which covers the spacing rules to Activ, GatPoly, Cont, NWell,
# nBuLay, TRANS and PWell:block.
SIZE = 4.0
PITCH = 5.0
CLEARANCE = 1.5

# GatPoly stripes 2 um wide along each row of squares, for the global minimum
# of 15% (GFil.g). A stripe crosses the whole row and ends 0.3 um past its
# outer squares, because GatPoly:filler over Activ:filler needs an end cap of
# 0.18 um (GFil.j) and a bar per square would leave less than the 0.8 um
# GatPoly:filler space (GFil.c). The ends stay 1.2 um from any cell, clear of
# the 1.1 um that GFil.d and GFil.e ask.
STRIPE = 2.0
END_CAP = 0.3

# front-end layers whose density the kit's deck judges
DENSITY_LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    if not os.path.isfile(args.input) or os.path.getsize(args.input) == 0:
        raise SystemExit(f"activ_fill: {args.input} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        raise SystemExit(f"activ_fill: cannot read {args.input}: {error}")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"activ_fill: {args.input} has {len(layout.top_cells())} top cells, not one")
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

    # Activ squares on a fixed grid, each wholly inside the free area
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
    if squares.is_empty():
        raise SystemExit("activ_fill: no room for fill inside the seal ring")
    top.shapes(layout.layer(*ACTIV_FILL)).insert(squares)

    # GatPoly stripes over the rows of squares
    # The mode must be given, since Region.sized reads two numbers as (size, mode).
    half_gap = (pitch - size) // 2
    rows = squares.sized(half_gap, 0, 2).merged()
    trim_x = half_gap - int(round(END_CAP / dbu))
    trim_y = (size - int(round(STRIPE / dbu))) // 2
    stripes = rows.sized(-trim_x, -trim_y, 2)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(stripes)

    print(f"activ_fill: {squares.count()} Activ squares, {squares.area() * dbu * dbu / 1e6:.3f} mm2")
    print(f"activ_fill: {stripes.count()} GatPoly stripes, {stripes.area() * dbu * dbu / 1e6:.3f} mm2")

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
