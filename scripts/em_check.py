#!/usr/bin/env python3
"""Supply electromigration against the technology LEF's DC current limits."""

import argparse
import collections
import csv
import math
import os
import pathlib
import subprocess
import sys

WORKLOAD_FACTOR = 1.25
LIMIT_SHARE = 0.60
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
SNAP_UM = 0.002
PIN_REACH_UM = 1.0
VIA_REACH_UM = 5.0
DETOUR_STEPS = 4
# the note on an item judged at the rail across a pin-node detour
DETOUR_NOTE = "rail cut across a pin-node detour"

# Every box of each supply net, with the cut count and total cut area of each via
SHAPES_TCL = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(EM_SHAPES) w]
proc um {value} { format %.4f [expr {double($value) / $::units}] }
proc turn {orient x0 y0 x1 y1} {
    set points {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch $orient {
            R0 { lappend points $x $y }
            R90 { lappend points [expr {-$y}] $x }
            R180 { lappend points [expr {-$x}] [expr {-$y}] }
            R270 { lappend points $y [expr {-$x}] }
            MY { lappend points [expr {-$x}] $y }
            MX { lappend points $x [expr {-$y}] }
            MXR90 { lappend points $y $x }
            MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
        }
    }
    lassign $points a b c d
    list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]
}
foreach name $::env(EM_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts $out "missing $name"; continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}$corners] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            set layers {}
            set cuts 0
            set cut_layer ""
            set cut_area 0.0
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                    set cut_area [expr {$cut_area + [um [$shape getDX]] * [um [$shape getDY]]}]
                    continue
                }
                lappend layers [$layer getName]
                set enclosure [list [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
                                    [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]]
                puts $out [join [list wire $name [$layer getName] {*}$enclosure] \t]
            }
            puts $out [join [list via $name $cut_layer [lsort $layers] $cuts $cut_area {*}$corners] \t]
        }
    }

    # block pins, which sign-off turns into wires before the analysis
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}$corners] \t]
            }
        }
    }

    # Pins of cells, macros and pads, which the solver takes as part of the
    # grid. A cell's supply pin reaches up to 1.4 um into the cell from its
    # rail, where the solver puts nodes of its own.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set orient [$inst getOrient]
        set placed [$inst getBBox]
        lassign [turn $orient 0 0 [$master getWidth] [$master getHeight]] x0 y0
        set dx [expr {[$placed xMin] - $x0}]
        set dy [expr {[$placed yMin] - $y0}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getType] ne "ROUTING"} continue
                lassign [turn $orient [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                set corners [list [um [expr {$x0 + $dx}]] [um [expr {$y0 + $dy}]] [um [expr {$x1 + $dx}]] [um [expr {$y1 + $dy}]]]
                puts $out [join [list wire $name [[$shape getTechLayer] getName] {*}$corners] \t]
            }
        }
    }
}
close $out
"""


def fail(text):
    print(f"EM FAIL: {text}")
    sys.exit(1)


def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer, with the layer's type."""
    limits = {}
    layer = kind = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif layer and words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or len(words) != 4 or words[3] != ";":
                fail(f"cannot run, unparsed current limit in {lef} line {number}: {line.strip()}")
            limits[layer] = (kind, float(words[2]))
    return limits


def dump_shapes(odb, nets, shapes):
    environment = dict(os.environ, EM_ODB=str(odb), EM_SHAPES=str(shapes), EM_NETS=" ".join(nets))
    script = shapes.with_suffix(".tcl")
    script.write_text(SHAPES_TCL)
    try:
        run = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                             env=environment, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("cannot run, openroad not found")
    except subprocess.TimeoutExpired:
        fail("cannot run, openroad timed out reading the database")
    shapes.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not shapes.exists():
        fail(f"cannot run, openroad failed on {odb} (log {shapes.with_suffix('.log')})")


def read_shapes(shapes):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for line in shapes.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "missing":
            fail(f"cannot run, the database has no net {fields[1]}")
        box = tuple(float(value) for value in fields[-4:])
        if fields[0] == "wire":
            wires[(fields[1], fields[2])].append(box)
        else:
            cut_layer, layers, cuts, cut_area = fields[2], tuple(fields[3].split()), int(fields[4]), float(fields[5])
            vias[(fields[1], layers)].append((box, cut_layer, cuts, cut_area))
    return wires, vias


def index(boxes, margin):
    bins = collections.defaultdict(list)
    for number, entry in enumerate(boxes):
        box = entry[0] if isinstance(entry[0], tuple) else entry
        for i in range(int((box[0] - margin) // BIN_UM), int((box[2] + margin) // BIN_UM) + 1):
            for j in range(int((box[1] - margin) // BIN_UM), int((box[3] + margin) // BIN_UM) + 1):
                bins[(i, j)].append(number)
    return bins


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def inside(point, box, margin=SNAP_UM):
    return (box[0] - margin <= point[0] <= box[2] + margin
            and box[1] - margin <= point[1] <= box[3] + margin)


def near(bins, point):
    return bins.get((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), [])


def segment_width(boxes, bins, start, end):
    """Width of the metal that carries a segment, taken on the safe side."""
    horizontal = abs(start[1] - end[1]) < SNAP_UM
    vertical = abs(start[0] - end[0]) < SNAP_UM

    def across(box):
        if horizontal and not vertical:
            return box[3] - box[1]
        if vertical and not horizontal:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    # Overlapping shapes carry the current together, so the widest one that
    # holds the whole segment is a lower bound of the metal width.
    both = [across(boxes[n]) for n in near(bins, start) if inside(start, boxes[n]) and inside(end, boxes[n])]
    if both:
        return max(both)
    either = [across(boxes[n]) for point in (start, end) for n in near(bins, point) if inside(point, boxes[n])]
    if either:
        return min(either)

    # The solver joins each cell to its rail by a short segment whose ends lie
    # just off the rail, so such a segment is judged at the width of the rail.
    reach = [across(boxes[n]) for point in (start, end) for n in near(bins, point)
             if inside(point, boxes[n], PIN_REACH_UM)]
    return min(reach) if reach else None


def axis_of(box):
    """0 when the box runs along x, 1 when it runs along y."""
    return 0 if box[2] - box[0] >= box[3] - box[1] else 1


def rail_detour(boxes, bins, links, layer, start, end, width):
    """The rail that carries a segment the solver routes through pin nodes.

    The solver does not always join two nodes of a rail by a segment of the
    rail. Between the rail's nodes at the two edges of a cell's supply pin it
    can route the rail current off the rail into a node inside the pin stub
    of the cell above, across to a node inside the pin stub of the cell
    below, and back to the rail. A pin stub that leaves the rail on one side
    only is a dead end: in the metal, that current flows along the rail
    between the two rail nodes. Such a chain is recognised when both of its
    ends lie inside one rail shape that is wider than the segment's own
    metal, and every node between them lies off that rail, ties only two
    segments of the same layer together and has no via. The rail is then
    returned, and the chain is judged at the rail's width. A node inside a
    stub that ends the chain, or has more segments or a via, is a place where
    current enters or leaves the stub, so the narrow width stays.
    """
    candidates = [n for n in near(bins, start)
                  if inside(start, boxes[n], PIN_REACH_UM) and inside(end, boxes[n], PIN_REACH_UM)]
    for n in sorted(candidates, key=lambda n: -(boxes[n][3] - boxes[n][1] if axis_of(boxes[n]) == 0
                                                  else boxes[n][2] - boxes[n][0])):
        rail = boxes[n]
        along = axis_of(rail)
        if rail[3 - along] - rail[1 - along] <= width:
            continue
        ends = []
        for node, came in ((start, end), (end, start)):
            for _ in range(DETOUR_STEPS):
                if inside(node, rail):
                    break
                others = links.get((layer, node), [])
                if len(others) != 2 or any(other[0] != layer for other in others):
                    break
                following = [other[1] for other in others if other[1] != came]
                if len(following) != 1:
                    break
                node, came = following[0], node
            ends.append(node if inside(node, rail) else None)
        if None in ends or abs(ends[0][along] - ends[1][along]) < SNAP_UM:
            continue
        return rail
    return None


def cut_current(rows, bins, layer, rail, start, end):
    """Sum of the model currents that cross the rail's cut at a segment's middle.

    Every segment of the layer that lies within the pin reach of the rail and
    spans the cut is counted with its full magnitude, so opposite currents do
    not cancel and the sum is not below the current in the metal at the cut.
    """
    along = axis_of(rail)
    middle = [(start[0] + end[0]) / 2, (start[1] + end[1]) / 2]
    found = set()
    for edge in (rail[1 - along] - PIN_REACH_UM, rail[3 - along] + PIN_REACH_UM):
        point = list(middle)
        point[1 - along] = edge
        found.update(near(bins, point))
    total = 0.0
    for n in sorted(found):
        row_layer, one, other, amperes = rows[n]
        if row_layer != layer:
            continue
        low, high = sorted((one[along], other[along]))
        if not low < middle[along] < high:
            continue
        if all(inside(point, rail, PIN_REACH_UM) for point in (one, other)):
            total += amperes
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", default="build/signoff/full/ir", type=pathlib.Path)
    parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb", type=pathlib.Path)
    parser.add_argument("--lef", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent"))
                        / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--work", default="build/scr/em", type=pathlib.Path)
    parser.add_argument("--worst", default=10, type=int)
    arguments = parser.parse_args()

    for path in (arguments.ir, arguments.odb, arguments.lef):
        if not path.exists():
            fail(f"cannot run, {path} not found")
    files = sorted(arguments.ir.glob("*.current.csv"))
    if not files:
        fail(f"cannot run, no NET.current.csv in {arguments.ir}")
    nets = [path.name[:-len(".current.csv")] for path in files]

    # LEF limits
    # DCCURRENTDENSITY is mA per um of width on a routing layer and mA per um2
    # of cut area on a cut layer (LEF reference, LAYER cut). Each via's cut
    # area comes from its definition in the database.
    limits = read_limits(arguments.lef)
    if not limits:
        fail(f"cannot run, no DCCURRENTDENSITY in {arguments.lef}")

    # database shapes
    arguments.work.mkdir(parents=True, exist_ok=True)
    shapes = arguments.work / "shapes.tsv"
    dump_shapes(arguments.odb, nets, shapes)
    wires, vias = read_shapes(shapes)

    # currents
    items = []
    unmatched = []
    for path, net in zip(files, nets):
        wire_bins = {key: index(boxes, PIN_REACH_UM) for key, boxes in wires.items() if key[0] == net}
        via_bins = {key: index(entries, VIA_REACH_UM) for key, entries in vias.items() if key[0] == net}
        via_current = collections.defaultdict(float)

        # all rows first, with the segments and vias that meet at each node
        rows = []
        links = collections.defaultdict(list)
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                fail(f"cannot run, {path} is not in the known current format")
            for number, row in enumerate(reader, 2):
                try:
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                    assert len(row) == 7
                except (ValueError, IndexError, AssertionError):
                    fail(f"cannot run, unparsed line {number} of {path}: {','.join(row)}")
                rows.append((number, row, start, end, amperes))
                links[(row[0], start)].append((row[3], end))
                links[(row[3], end)].append((row[0], start))
        segments = [(row[0], start, end, amperes) for number, row, start, end, amperes in rows if row[0] == row[3]]
        segment_bins = collections.defaultdict(list)
        for n, (_, start, end, _) in enumerate(segments):
            box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            for i in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for j in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    segment_bins[(i, j)].append(n)

        for number, row, start, end, amperes in rows:
            if row[0] == row[3]:
                key = (net, row[0])
                if row[0] not in limits or key not in wires:
                    unmatched.append(f"{path.name}:{number}")
                    continue
                width = segment_width(wires[key], wire_bins[key], start, end)
                if not width:
                    unmatched.append(f"{path.name}:{number}")
                    continue
                note = ""
                rail = rail_detour(wires[key], wire_bins[key], links, row[0], start, end, width)
                if rail:
                    width = rail[3 - axis_of(rail)] - rail[1 - axis_of(rail)]
                    amperes = cut_current(segments, segment_bins, row[0], rail, start, end)
                    note = f" ({DETOUR_NOTE})"
                limit_ma = limits[row[0]][1] * width
                items.append((amperes * 1e3 * WORKLOAD_FACTOR / (LIMIT_SHARE * limit_ma),
                              f"{net} {row[0]} segment ({start[0]:g}, {start[1]:g})-({end[0]:g}, {end[1]:g}) "
                              f"{amperes * 1e3:.3g} mA in {width:g} um{note}"))
                continue
            # The solver puts each layer's nodes on its own grid, so the
            # ends of a via row can lie a few um from the via itself.
            key = (net, tuple(sorted((row[0], row[3]))))
            candidates = [(distance(point, vias[key][n][0]), n) for point in (start, end)
                          for n in near(via_bins.get(key, {}), point)]
            found = min(candidates, default=(math.inf, None))
            if found[0] > VIA_REACH_UM:
                unmatched.append(f"{path.name}:{number}")
                continue
            via_current[(key, found[1])] += amperes

        for (key, n), amperes in via_current.items():
            box, cut_layer, cuts, cut_area = vias[key][n]
            if cut_layer not in limits or cuts == 0:
                unmatched.append(f"{net} via at ({box[0]:g}, {box[1]:g}) on {cut_layer or 'no cut layer'}")
                continue
            if cut_area <= 0:
                unmatched.append(f"{net} via at ({box[0]:g}, {box[1]:g}) without cut area")
                continue
            limit_ma = limits[cut_layer][1] * cut_area
            items.append((amperes * 1e3 * WORKLOAD_FACTOR / (LIMIT_SHARE * limit_ma),
                          f"{net} {cut_layer} via at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}) "
                          f"{amperes * 1e3:.3g} mA over {cuts} cuts of {cut_area:.4g} um2"))

    if unmatched:
        fail(f"cannot run, {len(unmatched)} current rows match no shape of the database, first {', '.join(unmatched[:3])}")
    if not items:
        fail("cannot run, no segment or via in the current files")

    # verdict
    items.sort(reverse=True)
    for ratio, text in items[:arguments.worst]:
        print(f"{ratio:7.3f}  {text}")
    over = sum(1 for ratio, _ in items if ratio > 1.0)
    worst = items[0][0]
    summary = (f"worst ratio {worst:.3f} of {LIMIT_SHARE:.0%} of the LEF DC limit at {WORKLOAD_FACTOR} times "
               f"the workload current, {over} of {len(items)} items over ({', '.join(nets)})")
    if over:
        fail(summary)
    print(f"EM PASS: {summary}")


if __name__ == "__main__":
    main()
