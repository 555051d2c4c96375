#!/usr/bin/env python3
"""Test layouts for scripts/tm2_space.py: four that break TM2.bR, three that do not.

  tm2_space_test.py [--work DIR]

Each case is written as a GDS of its own (top cell "case", TopMetal2 134/0)
and checked by scripts/tm2_space.py. The test passes when the script fails
on every breaking case and passes on every other, and prints TM2 SPACE TEST
PASS or FAIL.
"""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

UM = 1000  # database units per um

# name, breaks the rule, boxes in um (x0, y0, x1, y1), or a polygon's points
CASES = [
    ("rings 10 um wide 3 um apart over 200 um", True,
     [(0, 0, 200, 10), (0, 13, 200, 23)]),
    ("slit halves 28 um wide 4 um apart over 60 um", True,
     [(0, 0, 28, 60), (32, 0, 60, 60)]),
    ("a 4 um line 3 um beside a 10 um line over 100 um", True,
     [(0, 0, 100, 10), (0, 13, 100, 17)]),
    ("a notch 4 um wide and 60 um deep between 28 um arms", True,
     [[(0, 0), (60, 0), (60, 80), (32, 80), (32, 20), (28, 20), (28, 80), (0, 80)]]),
    ("lines 5.0 um wide 3 um apart over 100 um", False,
     [(0, 0, 100, 5), (0, 8, 100, 13)]),
    ("10 um lines 3 um apart over 40 um", False,
     [(0, 0, 40, 10), (0, 13, 40, 23)]),
    ("10 um lines 5 um apart over 200 um", False,
     [(0, 0, 200, 10), (0, 15, 200, 25)]),
]


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell("case")
    layer = layout.layer(134, 0)
    for shape in shapes:
        if isinstance(shape, tuple):
            x0, y0, x1, y1 = shape
            top.shapes(layer).insert(db.Box(x0 * UM, y0 * UM, x1 * UM, y1 * UM))
        else:
            top.shapes(layer).insert(db.Polygon([db.Point(x * UM, y * UM) for x, y in shape]))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", help="folder for the test layouts (a temporary one by default)")
    args = parser.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="tm2_space_test.")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_space.py")

    wrong = 0
    for index, (name, breaks, shapes) in enumerate(CASES, 1):
        path = os.path.join(work, f"case{index}.gds")
        write(path, shapes)
        run = subprocess.run([sys.executable, script, path], capture_output=True, text=True)
        lines = run.stdout.strip().splitlines()
        verdict = lines[-1] if lines else "(no output)"
        expected = "TM2 SPACE FAIL: " if breaks else "TM2 SPACE PASS: "
        good = verdict.startswith(expected) and "cannot run" not in verdict \
            and (run.returncode != 0) == breaks
        wrong += not good
        print(f"tm2_space_test: case {index}, {name}: exit {run.returncode}, {verdict} "
              f"-> {'as expected' if good else 'WRONG'}")
    if wrong:
        print(f"TM2 SPACE TEST FAIL: {wrong} of {len(CASES)} cases judged wrongly")
        sys.exit(1)
    print(f"TM2 SPACE TEST PASS: {len(CASES)} cases, the script fails the four that break the rule")


if __name__ == "__main__":
    main()
