#!/usr/bin/env python3
"""Layout checksum of a GDS without its write times, and an XOR of two GDS files.

  gds_digest.py GDS             prints the digest of GDS
  gds_digest.py GDS OTHER       prints both digests and fails if any layer differs by XOR
"""

import hashlib
import os
import sys
import time

import klayout.db as db

def cannot(message):
    print(f"GDS DIGEST FAIL: cannot run, {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        cannot(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot(f"{path} does not read: {str(error).splitlines()[0]}")
    if layout.cells() == 0 or len(layout.top_cells()) != 1:
        cannot(f"{path} has {len(layout.top_cells())} top cells, expected one")
    return layout


def properties(layout, prop_id):
    if not prop_id:
        return ""
    pairs = sorted((repr(key), repr(value)) for key, value in layout.properties(prop_id))
    return " {" + ",".join(f"{key}:{value}" for key, value in pairs) + "}"


def digest(layout):
    # Cells by name, layers by number and the shapes and instances of each
    # sorted as text, so that neither the write time nor the order of the
    # records in the file enters the sum.
    total = hashlib.md5()
    total.update(f"dbu {layout.dbu:.9g}\n".encode())
    layers = sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index)))
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        total.update(f"cell {cell.name}\n".encode())
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            # to_s writes a shape's properties by value, not by their id
            lines = sorted(shape.to_s() for shape in shapes.each())
            total.update(f"layer {layout.get_info(index)}\n".encode())
            total.update(("\n".join(lines) + "\n").encode())
        names = {}
        lines = []
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in names:
                names[child] = layout.cell(child).name
            array = instance.cell_inst
            line = f"{names[child]} {array.cplx_trans}"
            if array.is_regular_array():
                line += f" {array.a} {array.b} {array.na} {array.nb}"
            lines.append(line + properties(layout, instance.prop_id))
        if lines:
            total.update(b"instances\n")
            total.update(("\n".join(sorted(lines)) + "\n").encode())
    return total.hexdigest()


def xor(first, second):
    """Differences of every layer of either layout, as (layer, polygons)."""
    store = db.DeepShapeStore()
    top_first = first.top_cell()
    top_second = second.top_cell()
    infos = {str(first.get_info(index)): first.get_info(index) for index in first.layer_indexes()}
    infos.update({str(second.get_info(index)): second.get_info(index) for index in second.layer_indexes()})
    differences = []
    for name in sorted(infos):
        regions = []
        for layout, top in ((first, top_first), (second, top_second)):
            index = layout.find_layer(infos[name])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            differences.append((name, count))
    return differences


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        sys.exit(2)
    paths = sys.argv[1:]

    start = time.time()
    layouts = [read(path) for path in paths]
    digests = [digest(layout) for layout in layouts]
    for path, value in zip(paths, digests):
        print(f"{value}  {path}")
    if len(layouts) == 1:
        print(f"GDS DIGEST DONE: {paths[0]}, {time.time() - start:.0f} s")
        return

    differences = xor(*layouts)
    elapsed = time.time() - start
    if differences:
        for name, count in differences:
            print(f"layer {name}: {count} polygons in the XOR")
        listed = ", ".join(f"{name} {count}" for name, count in differences)
        layers = "1 layer differs" if len(differences) == 1 else f"{len(differences)} layers differ"
        print(f"GDS DIGEST FAIL: {layers} by XOR ({listed}), {elapsed:.0f} s")
        sys.exit(1)
    layer_count = len({str(layout.get_info(index)) for layout in layouts for index in layout.layer_indexes()})
    if digests[0] != digests[1]:
        print("note: the digests differ with equal geometry, so texts, properties, cells or shape kinds differ")
    print(f"GDS DIGEST PASS: {layer_count} layers equal by XOR, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
