#!/usr/bin/env python3
"""Metal1 to Metal5 fill in the top cell of the chip's GDS, with its own checks.

The fill is a set of floating rectangles on the MetalN:filler datatype,
placed in the room that the routed design leaves on each layer. Each
rectangle keeps the layout rules' smallest distances (SG13G2 Layout Rules,
section 5.18 Metal(n):filler):

    MFil.a1  width at least 1.00 um       MFil.a2  width at most 5.00 um
    MFil.b   0.42 um between fill shapes  MFil.c   0.42 um to MetalN
    MFil.d   1.00 um to TRANS
    MFil.h   MetalN and fill at least 25% of any 800 um window
    MFil.k   MetalN and fill at most 75% of any 800 um window
    M1.j, M1.k, Mn.j, Mn.k   global density between 35% and 60%

The free room of a layer is the area inside the seal ring less the layer's
metal (drawing, pin, filler and wire-resistor marks) grown by MFil.c, less
TRANS grown by MFil.d, less the layer's exclusion layers (nofill, slit,
NoMetFiller, IND), and less the outline of every macro and pad cell that
draws on the layer. Fill rectangles go into that room in passes, the largest
first: 2 x 2 um, 1 x 2 um, 2 x 1 um, 1 x 1 um. KLayout's fill_region places
each size on a pitch of its size plus MFil.b, with the grid origin fitted to
each piece of room, and hands the room that stays free, shrunk by MFil.b
from the placed rectangles, to the next pass. Where two pieces of room touch
only at a corner, both rectangles of a pair closer than MFil.b are dropped.
Of these candidates, each block of 100 x 100 um whose metal covers less
than 40% of it takes as many, spread evenly in row order, as bring it to
40%; a block at or above 40% takes none. The result depends only on the
input layout.

After the fill the script checks its own output and stops with an error if
a fill shape overlaps or comes closer than MFil.c to the layer's metal,
breaks MFil.a1, MFil.a2 or MFil.b, lies off the 5 nm grid, or if a density
window or the global density of a filled layer is out of its range.

    metal_fill.py INPUT.gds OUTPUT.gds     fill, check and write
    metal_fill.py --check FILLED.gds       only the checks, on a filled GDS
"""

import argparse
import os
import sys
import time

import klayout.db as db

# name: (GDS layer, global minimum and maximum density)
METALS = {
    "Metal1": (8, 0.35, 0.60),
    "Metal2": (10, 0.35, 0.60),
    "Metal3": (30, 0.35, 0.60),
    "Metal4": (50, 0.35, 0.60),
    "Metal5": (67, 0.35, 0.60),
}
DRAWING, PIN, FILLER, NOFILL, SLIT, RESISTOR = 0, 2, 22, 23, 24, 29
TRANS = (26, 0)
IND = (27, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

# layout rules, in um
FILL_WIDTH_MIN = 1.00      # MFil.a1
FILL_WIDTH_MAX = 5.00      # MFil.a2
FILL_SPACE = 0.42          # MFil.b
FILL_TO_METAL = 0.42       # MFil.c
# Metal4 and Metal5 carry the chip's long wires: the 894 um net of the worst
# setup path of run 011 lies on Metal4, and by estimate fill at 0.42 um
# would have added 90 to 160 ps to it, which sign-off, extracting from the
# database without fill, cannot see. Fill keeps 1 um from their metal. Their
# worst 800 um windows reached 38.6% and 39.5% at 0.42 um, room to spare.
FILL_TO_METAL_ON = {"Metal4": 1.00, "Metal5": 1.00}
FILL_TO_TRANS = 1.00       # MFil.d
WINDOW = 800.0             # MFil.h and MFil.k window, stepped by half its size
WINDOW_MIN = 0.25          # MFil.h
WINDOW_MAX = 0.75          # MFil.k
GRID = 0.005               # manufacturing grid

# fill rectangles (width, height) in um, one pass each, largest first
TILES = [(2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]

# Fill goes into each block of BLOCK x BLOCK um of the die whose metal
# covers less than TARGET of it, up to TARGET. A window of 800 um is a
# union of such blocks, so it reaches TARGET wherever the room allows, and
# the global density stays under the maximum of 60% (Mn.k).
BLOCK = 100.0
TARGET = 0.40

# An instance whose outline is at least this large on both sides is a macro
# or pad cell, and the layers that it draws are not filled over it.
MACRO_SIDE = 50.0


def fail(message):
    raise SystemExit(f"metal_fill: {message}")


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def flat(layout, top, layer, datatype, store=None):
    """All shapes of one layer under the top cell, flattened, or kept in the
    hierarchy if a shape store is given."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store)


def metal_of(layout, top, layer):
    """The layer's metal that fill must keep clear of."""
    metal = db.Region()
    for datatype in (DRAWING, PIN, FILLER, RESISTOR):
        metal += flat(layout, top, layer, datatype)
    return metal.merged()


def um(layout, value):
    return int(round(value / layout.dbu))


def macro_outlines(layout, top, layer):
    """Outlines of the macro and pad instances that draw on the layer."""
    die = top.bbox()
    side = um(layout, MACRO_SIDE)
    outlines = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() < side or box.height() < side:
            continue
        if box.area() > 0.5 * die.area():
            continue  # the seal ring, which spans the die
        cell = instance.cell
        drawn = False
        for datatype in (DRAWING, PIN):
            index = layout.find_layer(layer, datatype)
            if index is not None and not cell.bbox(index).empty():
                drawn = True
        if drawn:
            outlines.insert(box)
    return outlines.merged()


def to_metal_of(name):
    """Distance from fill to the layer's metal, the rule's or more."""
    return FILL_TO_METAL_ON.get(name, FILL_TO_METAL)


def free_room(layout, top, inside, name, layer):
    """Where fill of one layer may go."""
    room = inside - metal_of(layout, top, layer).sized(um(layout, to_metal_of(name)))
    room -= flat(layout, top, *TRANS).sized(um(layout, FILL_TO_TRANS))
    for exclusion in (flat(layout, top, layer, NOFILL), flat(layout, top, layer, SLIT),
                      flat(layout, top, *NO_METAL_FILLER), flat(layout, top, *IND)):
        room -= exclusion
    room -= macro_outlines(layout, top, layer)
    return room


def candidates(layout, top, name, layer, room):
    """All rectangles that fit into the room, as (cell index, x, y, box), in passes."""
    space = um(layout, FILL_SPACE)
    target = layout.layer(layer, FILLER)
    scratch = layout.create_cell(f"{name}_fill_scratch")
    cells = []
    for width, height in TILES:
        w, h = um(layout, width), um(layout, height)
        cell_name = f"{name}_fill_{width:g}x{height:g}"
        if layout.has_cell(cell_name):
            fail(f"the input already has a cell {cell_name}")
        cell = layout.create_cell(cell_name)
        cell.shapes(target).insert(db.Box(0, 0, w, h))
        cells.append(cell)
        left = db.Region()
        scratch.fill_region(room, cell.cell_index(), db.Box(0, 0, w, h),
                            db.Vector(w + space, 0), db.Vector(0, h + space),
                            None, left, db.Vector(space, space), None)
        room = left
    tiles = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        for trans in array.each_trans():
            box = instance.cell.bbox().transformed(trans)
            tiles.append((instance.cell_index, trans.disp.x, trans.disp.y, box))
    scratch.delete()
    for cell in cells:
        if cell.bbox().empty():
            cell.delete()
    # Rooms that touch only at a corner are filled apart, so a few pairs of
    # rectangles can come closer than MFil.b. Drop both of such a pair.
    boxes = db.Region()
    for tile in tiles:
        boxes.insert(tile[3])
    old_fill = flat(layout, top, layer, FILLER)
    markers = boxes.space_check(space).polygons(1)
    markers += boxes.separation_check(old_fill, space).polygons(1)
    markers += boxes & old_fill
    if not markers.is_empty():
        bad = set()
        for polygon in boxes.interacting(markers).each():
            bad.add((polygon.bbox().left, polygon.bbox().bottom))
        tiles = [tile for tile in tiles if (tile[3].left, tile[3].bottom) not in bad]
    return tiles


def block_area(layout, region, block, columns, rows):
    """Area of the region in each block of a grid over the die, by (column, row)."""
    grid = db.Region()
    for column in range(columns):
        for row in range(rows):
            grid.insert(db.Box(column * block, row * block, (column + 1) * block, (row + 1) * block))
    areas = {}
    for polygon in (region & grid).each():
        center = polygon.bbox().center()
        key = (center.x // block, center.y // block)
        areas[key] = areas.get(key, 0) + polygon.area()
    return areas


def fill_layer(layout, top, name, layer, room):
    """Places fill where a block of the die is under the target density; returns the count."""
    tiles = candidates(layout, top, name, layer, room)
    die = top.bbox()
    block = um(layout, BLOCK)
    columns = -(-die.right // block)
    rows = -(-die.top // block)
    covered = metal_of(layout, top, layer)
    metal = block_area(layout, covered, block, columns, rows)
    by_block = {}
    for tile in tiles:
        by_block.setdefault((tile[1] // block, tile[2] // block), []).append(tile)
    placed = 0
    for key in sorted(by_block):
        column, row = key
        box = db.Box(column * block, row * block, min((column + 1) * block, die.right),
                     min((row + 1) * block, die.top)) & die
        need = TARGET * box.area() - metal.get(key, 0)
        if need <= 0:
            continue
        group = sorted(by_block[key], key=lambda tile: (tile[2], tile[1]))
        offered = sum(tile[3].area() for tile in group)
        share = min(1.0, need / offered)
        # Take rectangles in row order, each time the taken area falls behind
        # the share of the area offered so far, which spreads them evenly.
        offered_so_far = taken = 0
        for cell_index, x, y, tile_box in group:
            offered_so_far += tile_box.area()
            if taken < share * offered_so_far:
                top.insert(db.CellInstArray(cell_index, db.Trans(db.Vector(x, y))))
                taken += tile_box.area()
                placed += 1
    return placed


def windows(die, size, step):
    """Lower left corners of the density windows along one side, as the kit's deck steps them."""
    corners = list(range(die[0], die[1] - size + 1, step)) or [die[0]]
    if corners[-1] + size < die[1]:
        corners.append(die[1] - size)
    return corners


def check(layout, top, names, threads):
    """The fill's own checks; returns a list of errors and prints the densities."""
    errors = []
    store = db.DeepShapeStore()
    store.threads = threads
    die = top.bbox()
    space = um(layout, FILL_SPACE)
    width_min = um(layout, FILL_WIDTH_MIN)
    width_max = um(layout, FILL_WIDTH_MAX)
    grid = um(layout, GRID)
    size = um(layout, WINDOW)
    xs = windows((die.left, die.right), size, size // 2)
    ys = windows((die.bottom, die.top), size, size // 2)
    for name in names:
        layer, global_min, global_max = METALS[name]
        fill = flat(layout, top, layer, FILLER, store)
        metal = db.Region()
        for datatype in (DRAWING, PIN, RESISTOR):
            metal += flat(layout, top, layer, datatype, store)
        if fill.is_empty():
            errors.append(f"{name}: no fill")
            continue
        touching = (fill & metal).count()
        close = fill.separation_check(metal, um(layout, to_metal_of(name))).count()
        if touching or close:
            errors.append(f"{name}: {touching} fill shapes overlap metal, "
                          f"{close} pairs closer than {to_metal_of(name)} um (MFil.c, or the layer's own distance)")
        narrow = fill.width_check(width_min).count()
        wide = fill.merged().with_bbox_max(width_max + 1, None).count()
        near = fill.space_check(space).count()
        if narrow or wide or near:
            errors.append(f"{name}: fill breaks MFil.a1 {narrow} times, MFil.a2 {wide} times, "
                          f"MFil.b {near} times")
        off_grid = sum(1 for polygon in flat(layout, top, layer, FILLER).each()
                       for point in polygon.each_point_hull()
                       if point.x % grid or point.y % grid)
        if off_grid:
            errors.append(f"{name}: {off_grid} fill corners off the {GRID} um grid")
        covered = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING)))
        for datatype in (PIN, RESISTOR, FILLER):
            covered += flat(layout, top, layer, datatype)
        covered.merge()
        densities = [covered.area(db.Box(x, y, x + size, y + size)) / (size * size)
                     for x in xs for y in ys]
        overall = covered.area(die) / die.area()
        print(f"metal_fill: {name} fill {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
              f"windows {100 * min(densities):.1f}% to {100 * max(densities):.1f}%, "
              f"global {100 * overall:.1f}%")
        if min(densities) < WINDOW_MIN or max(densities) > WINDOW_MAX:
            errors.append(f"{name}: a window at {100 * min(densities):.1f}% or {100 * max(densities):.1f}%, "
                          f"outside {100 * WINDOW_MIN:.0f}% to {100 * WINDOW_MAX:.0f}% (MFil.h, MFil.k)")
        if not global_min <= overall <= global_max:
            errors.append(f"{name}: global density {100 * overall:.1f}%, outside "
                          f"{100 * global_min:.0f}% to {100 * global_max:.0f}%")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("input", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--check", metavar="GDS", help="only check the fill of a filled GDS")
    parser.add_argument("--threads", type=int, default=4, help="threads of the checks (default: %(default)s)")
    parser.add_argument("--layers", default=",".join(METALS),
                        help="metal layers to fill and check (default: %(default)s)")
    args = parser.parse_args()
    names = args.layers.split(",")
    for name in names:
        if name not in METALS:
            fail(f"unknown layer {name}; known: {', '.join(METALS)}")
    start = time.time()

    if args.check:
        if args.input or args.output:
            fail("--check takes no input and output")
        layout = read_layout(args.check)
        errors = check(layout, layout.top_cell(), names, args.threads)
    else:
        if not args.input or not args.output:
            fail("give an input and an output GDS, or --check GDS")
        layout = read_layout(args.input)
        top = layout.top_cell()
        seal = flat(layout, top, *EDGE_SEAL)
        if seal.is_empty():
            fail("no seal ring (EdgeSeal) in the top cell")
        inside = seal.holes().merged()
        for name in names:
            layer = METALS[name][0]
            room = free_room(layout, top, inside, name, layer)
            placed = fill_layer(layout, top, name, layer, room)
            print(f"metal_fill: {name} {placed} rectangles ({time.time() - start:.0f} s)")
            sys.stdout.flush()
        errors = check(layout, top, names, args.threads)
        if not errors:
            layout.write(args.output)

    for error in errors:
        print(f"metal_fill: error: {error}")
    print(f"metal_fill: {'FAIL' if errors else 'PASS'} ({time.time() - start:.0f} s)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
