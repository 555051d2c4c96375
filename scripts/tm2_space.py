#!/usr/bin/env python3
"""TopMetal2 space beside a wide line over a long run (the kit's TM2.bR).

  tm2_space.py GDS [--markers FILE]

The kit's design rules recommend 5.0 um of space between TopMetal2 lines
where at least one of them is wider than 5.0 um and they run side by side
for more than 50.0 um (TM2.bR), outside inductor regions. This script
checks that rule on the drawn TopMetal2 (134/0) of the whole flattened
layout, pad cells included:

- the wide parts are the drawn TopMetal2 opened by 2.5 um (shrunk and grown
  again), as the kit's deck derives them;
- every space or notch under 5.0 um whose edges project onto each other for
  more than 50.0 um is found, and it counts when its gap touches a wide
  part.

The kit's deck finds such a gap by a two-layer separation between the
drawing and its own wide parts. Run by the kit's run_drc.py (table
topmetal2) with the KLayout 0.30.8 program here, it reported no TM2.bR
marker on a test layout of two 10 um lines 3 um apart over 200 um. So this
check finds the gaps on the drawing alone and keeps those at a wide part.

It prints one line per gap found, the count, and TM2 SPACE PASS or FAIL.
A missing or unreadable file, a layout without one top cell or without
TopMetal2 shapes fails as a check that cannot run.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

SPACE = 5.0      # um, TM2.bR
WIDE = 5.0       # um, a line wider than this is wide
RUN = 50.0       # um, a parallel run longer than this counts
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def cannot(message):
    print(f"TM2 SPACE FAIL: cannot run, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--markers", help="write the gaps found as a KLayout report database")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        cannot(f"{args.gds} not found")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        cannot(f"{args.gds} does not read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot(f"{args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu

    def region(spec):
        index = layout.find_layer(*spec)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    if metal.is_empty():
        cannot(f"{args.gds} has no TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} shapes")
    inductor = region(INDUCTOR)
    metal = (metal - inductor) if not inductor.is_empty() else metal
    metal.merge()

    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    touch = wide.sized(max(1, int(round(0.005 / dbu))))

    gaps = metal.space_check(int(round(SPACE / dbu)), min_projection=int(round(RUN / dbu)) + 1)
    found = []
    for pair in gaps.each():
        gap = db.Region(pair.polygon(0))
        if gap.is_empty():
            # edges on one line give no area; judge them by their edges
            gap = db.Region(pair.bbox().enlarged(1, 1))
        if not gap.interacting(touch).is_empty():
            found.append(pair)

    print(f"tm2_space: {args.gds}, top cell {top.name}, {metal.count()} merged TopMetal2 polygons, "
          f"{wide.count()} wide parts, {gaps.count()} gaps under {SPACE} um over more than {RUN} um")
    for pair in found:
        box = pair.bbox()
        distance = pair.distance() * dbu
        run = max(pair.first.length(), pair.second.length()) * dbu
        print(f"tm2_space: {distance:.3f} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
              f"edges up to {run:.1f} um")

    if args.markers:
        report = rdb.ReportDatabase("TM2.bR")
        cell = report.create_cell(top.name)
        category = report.create_category("TM2.bR")
        category.description = f"TopMetal2 space under {SPACE} um beside a line wider than {WIDE} um over more than {RUN} um"
        for pair in found:
            item = report.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(pair.to_dtype(dbu))
        report.save(args.markers)

    if found:
        print(f"TM2 SPACE FAIL: {len(found)} gaps under {SPACE} um beside a TopMetal2 line wider than "
              f"{WIDE} um over more than {RUN} um")
        sys.exit(1)
    print(f"TM2 SPACE PASS: no gap under {SPACE} um beside a TopMetal2 line wider than {WIDE} um "
          f"over more than {RUN} um")


if __name__ == "__main__":
    main()
