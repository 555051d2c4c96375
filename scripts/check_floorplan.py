#!/usr/bin/env python3
"""Hold the placed chip and the flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

RESULTS = "build/flow/results/ihp-sg13g2/muriqui_crx/base"
UTILIZATION = 0.52
# outline frozen with the RTL at commit 2e42422
FROZEN_DIE = 2306.0
HALO = 10.0
MACRO_SPACING = 40.0
PIN_CHANNEL = 60.0
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
CHAINS = 8
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w+|dl[lh]\w*)$")

# Prints what the checks need, one record a line. Runs in a plain openroad session.
DUMP_TCL = r"""
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
read_db $::env(ODB)
set block [ord::get_db_block]
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "INST [$inst getName] [$master getName] [$master getType] [$inst getOrient] [$inst getPlacementStatus]\
 [box [$inst getBBox]] [um [$master getWidth]] [um [$master getHeight]]"
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts "PIN [$inst getName] [box [$mterm getBBox]]"
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [box [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        puts "TOP2 special_wire [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[[$b getTechLayer] getName] eq "TopMetal2"} {
        puts "TOP2 port [$bterm getName]"
      }
    }
  }
}
puts "DUMP-END"
"""


def fail_to_run(message):
    print(f"check_floorplan: cannot run: {message}")
    print("FLOORPLAN CHECK FAIL")
    sys.exit(2)


def dump(odb):
    """One openroad session that lists the database."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(DUMP_TCL)
        path = handle.name
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                             env={**os.environ, "ODB": odb}, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail_to_run(f"openroad on {odb}: {error}")
    finally:
        os.unlink(path)
    if run.returncode != 0 or "DUMP-END" not in run.stdout:
        fail_to_run(f"openroad on {odb} exited with {run.returncode}: {(run.stdout + run.stderr)[-800:]}")
    design = {"insts": [], "blockages": [], "top2": []}
    by_name = {}
    for line in run.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        fields = rest.split()
        if kind in ("DIE", "CORE"):
            design[kind.lower()] = [float(v) for v in fields]
        elif kind == "INST":
            inst = {"name": fields[0], "master": fields[1], "type": fields[2], "orient": fields[3],
                    "status": fields[4], "box": [float(v) for v in fields[5:9]],
                    "width": float(fields[9]), "height": float(fields[10]), "pins": []}
            design["insts"].append(inst)
            by_name[inst["name"]] = inst
        elif kind == "PIN":
            by_name[fields[0]]["pins"].append([float(v) for v in fields[1:5]])
        elif kind == "BLOCKAGE":
            design["blockages"].append(([float(v) for v in fields[0:4]], fields[4] == "1", float(fields[5])))
        elif kind == "TOP2":
            design["top2"].append(" ".join(fields))
    return design


def pin_sides(interface):
    """Port bits and their side from the pin table of the interface specification."""
    text = open(interface).read()
    table = text.split("\nPins\n", 1)[1].split("\nByte port\n", 1)[0]
    sides = {}
    for row in re.findall(r"\* - (.+?)\n\s+- (\w+)\n", table):
        names, side = row
        if side == "Side":
            continue
        for name, high, low in re.findall(r"`(\w+)(?:\[(\d+)(?::(\d+))?\])?`", names):
            if high == "":
                sides[name] = side
            else:
                top = int(high)
                bottom = int(low) if low else top
                for bit in range(bottom, top + 1):
                    sides[f"{name}_{bit}"] = side
    if not sides:
        fail_to_run(f"no pin table in {interface}")
    return sides


def read_chains(path):
    """Chain lengths and lockup latches from a chain file of the scan stitch or the ECO."""
    lengths = {}
    lockups = set()
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            lockups.update(re.findall(r"lockup latch (\S+)", line))
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[3]:
            fail_to_run(f"unparsed line {number} of {path}: {line}")
        index, length = int(fields[0]), int(fields[1])
        if index in lengths:
            fail_to_run(f"chain {index} listed twice in {path}")
        lengths[index] = length
    if not lengths:
        fail_to_run(f"no chain in {path}")
    return lengths, lockups


def setting(path, pattern):
    match = re.search(pattern, open(path).read(), re.M)
    return match.group(1) if match else None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def pin_edge(macro):
    """The edge of the placed macro that holds its signal pins."""
    low = all(pin[3] <= 1.0 for pin in macro["pins"])
    high = all(pin[1] >= macro["height"] - 1.0 for pin in macro["pins"])
    if not (low or high):
        return None
    up = {"R0": not low, "MY": not low, "MX": low, "R180": low}.get(macro["orient"])
    return None if up is None else ("top" if up else "bottom")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default=f"{RESULTS}/2_floorplan.odb")
    parser.add_argument("--placed", default=f"{RESULTS}/3_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--chains", help="chain file that the placed database's scan cells must match, "
                        "with its lockup latches allowed beside the scan flops")
    parser.add_argument("--placed-outline", action="store_true",
                        help="hold the placed database's die to the frozen outline as well")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.config, args.fastroute, args.interface, args.chains):
        if path is not None and not os.path.isfile(path):
            fail_to_run(f"missing {path}")

    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    # utilization of the scan-inserted netlist before placement repairs
    floorplan = dump(args.floorplan)
    die = floorplan["die"]
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(i["width"] * i["height"] for i in floorplan["insts"] if i["type"] == "CORE")
    macros_area = sum(i["width"] * i["height"] for i in floorplan["insts"] if i["type"] == "BLOCK")
    utilization = (cells + macros_area) / core_area
    die_side = die[2] - die[0]
    square = abs(die_side - (die[3] - die[1])) < 1e-3
    # The outline is frozen; the rule's utilization of the netlist in hand
    # is reported against 52% and may not exceed it by more than the row
    # and site rounding of the core.
    check("outline", square and abs(die_side - FROZEN_DIE) < 1e-3,
          f"die {die_side:.0f} x {die[3] - die[1]:.0f} um against the frozen {FROZEN_DIE:.0f} um square")
    check("utilization", utilization <= UTILIZATION + 0.005,
          f"{100 * utilization:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core "
          f"({cells:.0f} um2 cells, {macros_area:.0f} um2 macros) against {100 * UTILIZATION:.0f}%")

    placed = dump(args.placed)
    if args.placed_outline:
        placed_die = placed["die"]
        placed_side = placed_die[2] - placed_die[0]
        check("placed outline", abs(placed_side - FROZEN_DIE) < 1e-3
              and abs(placed_die[3] - placed_die[1] - FROZEN_DIE) < 1e-3 and placed_die[:2] == die[:2],
              f"die {placed_side:.0f} x {placed_die[3] - placed_die[1]:.0f} um at ({placed_die[0]:g}, "
              f"{placed_die[1]:g}) in {args.placed} against the frozen {FROZEN_DIE:.0f} um square")
    insts = placed["insts"]
    macros = [i for i in insts if i["type"] == "BLOCK"]
    cells = [i for i in insts if i["type"] == "CORE"]

    # keep-outs
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        halo = [x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO]
        intruders += [c["name"] for c in cells if overlap(c["box"], halo)]
    for blockage, soft, density in placed["blockages"]:
        if not soft and density in (0, 100):
            intruders += [c["name"] for c in cells if overlap(c["box"], blockage)]
    check("keep-outs", not intruders,
          f"{len(intruders)} cells inside a {HALO:.0f} um macro halo or a hard blockage"
          + (f", e.g. {intruders[0]}" if intruders else ""))

    close = [(a["name"], b["name"], gap(a["box"], b["box"]))
             for n, a in enumerate(macros) for b in macros[n + 1:] if gap(a["box"], b["box"]) < MACRO_SPACING]
    grid = [m["name"] for m in macros if any(abs(v * 200 - round(v * 200)) > 1e-6 for v in m["box"])]
    fixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    outside = [m["name"] for m in macros if not (core[0] <= m["box"][0] and m["box"][2] <= core[2]
                                                  and core[1] <= m["box"][1] and m["box"][3] <= core[3])]
    check("macro placement", len(macros) == 10 and not close and not grid and not fixed and not outside,
          f"{len(macros)} macros; closer than {MACRO_SPACING:.0f} um: {close or 'none'}; off the 5 nm grid: "
          f"{grid or 'none'}; not fixed: {fixed or 'none'}; outside the core: {outside or 'none'}")

    # pins facing logic: across each pin edge lies the partner's pin edge
    wrong = []
    for macro in macros:
        edge = pin_edge(macro)
        x0, y0, x1, y1 = macro["box"]
        if edge is None:
            wrong.append(f"{macro['name']} pins on no single long edge")
            continue
        ahead = [m for m in macros if m is not macro and m["box"][0] < x1 and x0 < m["box"][2]
                 and ((m["box"][1] >= y1) if edge == "top" else (m["box"][3] <= y0))]
        room = (core[3] - y1) if edge == "top" else (y0 - core[1])
        if ahead:
            facing = min(ahead, key=lambda m: gap(m["box"], macro["box"]))
            room = gap(facing["box"], macro["box"])
            back = pin_edge(facing)
            if back != ("bottom" if edge == "top" else "top"):
                wrong.append(f"{macro['name']} faces the back of {facing['name']}")
        if room < PIN_CHANNEL:
            wrong.append(f"{macro['name']} has {room:.0f} um before its pins")
    check("macro orientation", not wrong, "; ".join(wrong) or "every pin edge faces its partner's across a channel")

    # pin sides
    sides = pin_sides(args.interface)
    pads = {i["name"]: i for i in insts if i["type"].startswith("PAD")}

    ring = 140.0 + 180.0

    def side_of(box):
        if box[2] <= die[0] + ring + 1e-3:
            return "west"
        if box[0] >= die[2] - ring - 1e-3:
            return "east"
        return "south" if box[3] <= die[1] + ring + 1e-3 else "north"

    misplaced = []
    for port, side in sides.items():
        pad = pads.get(f"u_pad_{port}")
        if pad is None:
            misplaced.append(f"{port} has no pad u_pad_{port}")
        elif side_of(pad["box"]) != side:
            misplaced.append(f"{port} on the {side_of(pad['box'])} side, not {side}")
    supply = {}
    for pad in pads.values():
        if pad["master"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            kind = "core" if pad["master"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss") else "io"
            supply.setdefault((side_of(pad["box"]), kind), []).append(pad["name"])
    for side in ("north", "east", "south", "west"):
        core_pads = len(supply.get((side, "core"), []))
        io_pads = len(supply.get((side, "io"), []))
        if (core_pads, io_pads) != (3, 2):
            misplaced.append(f"{side} side has {core_pads} core and {io_pads} I/O supply pads")
    clk = pads.get("u_pad_clk")
    if clk:
        pitch = (die_side - 2 * (140.0 + 180.0)) / 20
        offset = (clk["box"][0] + clk["box"][2]) / 2 - (die[0] + die[2]) / 2
        if abs(offset) > pitch:
            misplaced.append(f"clk pad {offset:+.0f} um from the middle of the south side")
    check("pin sides", not misplaced, "; ".join(misplaced[:6]) or
          f"{len(sides)} ports on their sides, 3 core and 2 I/O supply pads a side, clk in the middle of the south")

    # routing layers
    top = setting(args.config, r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)")
    fastroute = setting(args.fastroute, r"set_routing_layers -signal \S+-(\S+)")
    layer_faults = []
    if top != "TopMetal1":
        layer_faults.append(f"MAX_ROUTING_LAYER is {top}")
    if fastroute != "TopMetal1":
        layer_faults.append(f"global routing reaches {fastroute}")
    layer_faults += placed["top2"][:5]
    check("routing layers", not layer_faults,
          "; ".join(layer_faults) or "signals up to TopMetal1, TopMetal2 holds only VDD and VSS")

    # scan flops
    # With a chain file, the lockup latches that it names are the only other
    # sequential cells allowed.
    lengths, lockups = read_chains(args.chains) if args.chains else ({}, set())
    flops = {}
    latches = []
    for cell in cells:
        if cell["name"] in lockups and cell["master"] == LOCKUP_LATCH:
            latches.append(cell["name"])
        elif SEQUENTIAL.match(cell["master"]):
            flops[cell["master"]] = flops.get(cell["master"], 0) + 1
    others = {k: v for k, v in flops.items() if k != SCAN_FLOP}
    check("scan flops", flops.get(SCAN_FLOP, 0) > 0 and not others,
          f"{flops.get(SCAN_FLOP, 0)} {SCAN_FLOP}" + (f", {len(latches)} lockup latches" if args.chains else "")
          + (f", others {others}" if others else ""))

    # scan chains against the chain file
    if args.chains:
        faults = []
        if sorted(lengths) != list(range(CHAINS)):
            faults.append(f"chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
        if max(lengths.values()) - min(lengths.values()) > 1:
            faults.append(f"lengths {min(lengths.values())} to {max(lengths.values())}, not within one flop")
        if sum(lengths.values()) != flops.get(SCAN_FLOP, 0):
            faults.append(f"{sum(lengths.values())} flops in the chains against {flops.get(SCAN_FLOP, 0)} placed")
        missing = sorted(lockups - set(latches))
        if missing:
            faults.append(f"lockup latches missing or not {LOCKUP_LATCH}: {', '.join(missing[:4])}")
        check("scan chains", not faults, "; ".join(faults) or
              f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
              f"{sum(lengths.values())} in all, {len(lockups)} lockup latches ({args.chains})")

    width = max(len(name) for name, _, _ in results)
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:<{width}}  {detail}")
    passed = all(ok for _, ok, _ in results)
    print("FLOORPLAN CHECK PASS" if passed else "FLOORPLAN CHECK FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
