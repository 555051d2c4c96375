#!/usr/bin/env python3
"""Cut the pins out of the obstructions of a LEF abstract.

  lef_obs.py INPUT OUTPUT

write_abstract_lef merges every shape of a layer into its obstructions,
the bond pads' own shapes included, so the obstruction on the top metal
covers the pins there. Here each obstruction rectangle on a layer that
holds pins is split around the pins' rectangles on that layer, so that
the pins stay free for the bond wire. Only RECT shapes are handled; any
other obstruction shape on a pin layer is an error.
"""

import re
import sys


def subtract(rect, hole):
    """Pieces of rect (x0, y0, x1, y1) outside hole."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    middle0, middle1 = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, middle0, h0, middle1))
    if h1 < x1:
        pieces.append((h1, middle0, x1, middle1))
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # pin rectangles by layer
    pins = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    output = []
    section = None
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            section = "obs"
        elif words and words[0] == "PIN":
            section = "pin"
        if words and words[0] == "LAYER":
            layer = words[1]
        if section == "obs" and words and layer in pins and words[0] not in ("LAYER", "RECT", "OBS", "END"):
            sys.exit(f"lef_obs.py: obstruction shape other than RECT on pin layer {layer}: {line.strip()}")
        if section == "obs" and words and words[0] == "RECT" and layer in pins:
            pieces = [tuple(float(value) for value in words[1:5])]
            for hole in pins[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            if len(pieces) != 1 or pieces[0] != tuple(float(value) for value in words[1:5]):
                cut += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;")
            continue
        output.append(line)

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(output) + "\n")
    count = sum(len(rects) for rects in pins.values())
    print(f"lef_obs.py: {count} pin rectangles on {', '.join(sorted(pins))}, {cut} obstruction rectangles split")


if __name__ == "__main__":
    main()
