#!/usr/bin/env python3
"""Supply figures of the chip from a sign-off run.

Reads a sign-off folder (report.json, power/, ir/, parasitics/) and the final
database it was made from, and prints reStructuredText tables for the power
and integration documents: power per rail at the workload and at 1.25 times
it, the current of each core supply pad, the static drop of each rail with a
drop map picture (PNG), electromigration by kind of grid shape from the
output of scripts/em_check.py, and the on-chip capacitance between VDD and
VSS with the resonance it forms with the supply inductance (an estimate,
with the assumptions printed). With --corners it also computes the workload
power at the slow and fast corners from the sign-off activity.

Every figure comes from files of one sign-off run, and the script stops with
"cannot run" when a file, section or line it needs is missing or does not
parse, or when two sources of one figure disagree.
"""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import struct
import subprocess
import sys
import zlib

import em_check

RESULTS = "build/flow/results/ihp-sg13g2/muriqui_crx/base"
CORE_VOLTS = 1.2
IO_VOLTS = 3.3
CLOCK_MHZ = 140.0
WORKLOAD_FACTOR = 1.25
IR_LIMIT_PCT = 1.6
EM_SHARE = 0.60
AGREE_PCT = 1.0

# Assumptions of the resonance estimate. The package is not chosen, so the
# inductance of a supply connection (bond wire and package lead together) is
# assumed, and so are the bond wire's resistance and the time constant of a
# logic gate driving its load, which is the series resistance of the
# non-switching circuits seen as decoupling capacitance.
PAD_INDUCTANCE_NH = 5.0
BOND_RESISTANCE_OHM = 0.1
GATE_TIME_CONSTANT_PS = 50.0

# Kit figures that the estimate uses: the electrical oxide thickness (toxo)
# of the kit's SPICE models of the thin-oxide transistors, and the target
# threshold voltage of the thin-oxide NMOS (SG13G2 Process Specification,
# section NMOS, VTN of a 0.15 x 0.13 um device).
OXIDE_NM = {"sg13_lv_nmos": 2.2404, "sg13_lv_pmos": 1.9704}
EPSILON_OXIDE_F_PER_M = 3.9 * 8.854e-12
THRESHOLD_VOLTS = 0.54

# Area capacitance between the grid layers in aF/um2 (SG13G2 Process
# Specification, section Parasitic Capacitances, target values).
LAYER_PAIRS = {("Metal4", "Metal5"): 68.0, ("Metal5", "TopMetal1"): 42.5, ("TopMetal1", "TopMetal2"): 13.0}

MAP_PIXELS = 320
BAR_PIXELS = 64

DUMP_TCL = r"""
read_db $::env(RAIL_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(RAIL_DUMP) w]
proc box {b} {
    list [expr {[$b xMin] / $::units}] [expr {[$b yMin] / $::units}] [expr {[$b xMax] / $::units}] [expr {[$b yMax] / $::units}]
}
puts $out [join [list units $::units] \t]
puts $out [join [list die {*}[box [$block getDieArea]]] \t]
puts $out [join [list core {*}[box [$block getCoreArea]]] \t]
set count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr count $name
    if {[$master getType] eq "BLOCK"} {
        puts $out [join [list macro [$inst getName] $name {*}[box [$inst getBBox]]] \t]
    }
    if {[$master getType] eq "PAD_POWER"} {
        puts $out [join [list pad [$inst getName] $name {*}[box [$inst getBBox]]] \t]
    }
}
dict for {name number} $count {
    set master [[ord::get_db] findMaster $name]
    set area [expr {[$master getWidth] * [$master getHeight] / $::units / $::units}]
    puts $out [join [list master $name [$master getType] $number $area] \t]
}
close $out
"""

POWER_TCL = r"""
namespace eval ::so {}
foreach lib $::env(RAIL_LIBS) { read_liberty $lib }
read_db $::env(RAIL_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RAIL_SPEF)] 1]
read_spef $::env(RAIL_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(RAIL_PORTS)
source $::env(RAIL_ACTIVITY)
report_power -digits 6
"""

# 5 x 7 characters for the picture labels
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
}

# colour scale from no drop (blue) to the rail's largest drop (red)
SCALE = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.5, (171, 217, 233)),
         (0.7, (254, 224, 144)), (0.85, (244, 109, 67)), (1.0, (165, 0, 38))]


def fail(text):
    print(f"RAIL REPORT FAIL: {text}")
    sys.exit(1)


def cannot(text):
    fail(f"cannot run, {text}")


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        cannot(f"{path} unreadable: {error}")


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        cannot(f"report.json has no figure {key}")
    return float(value)


def agree(first, second, what):
    if abs(first - second) > AGREE_PCT / 100.0 * max(abs(first), abs(second), 1e-12):
        fail(f"{what} disagree: {first:.4g} against {second:.4g}")


def check_inputs(report, odb):
    """The report must come from this database."""
    recorded = {key: value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")}
    if not recorded:
        cannot("report.json names no final database among its inputs")
    # An ECO's report also names the release database that its frozen check starts from.
    if len(recorded) > 1:
        recorded = {key: value for key, value in recorded.items() if os.path.realpath(key) == os.path.realpath(odb)}
        if len(recorded) != 1:
            cannot(f"report.json names several final databases, none of them {odb}")
    if hashlib.sha256(odb.read_bytes()).hexdigest() != next(iter(recorded.values())):
        fail(f"{odb} is not the database that the sign-off run read")


def dump_database(odb, work):
    dump = work / "database.tsv"
    script = work / "database.tcl"
    script.write_text(DUMP_TCL)
    log = work / "database.log"
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                              env=dict(os.environ, RAIL_ODB=str(odb), RAIL_DUMP=str(dump)),
                              capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        cannot("openroad not found")
    except subprocess.TimeoutExpired:
        cannot("openroad timed out reading the database")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not dump.exists():
        cannot(f"openroad failed on {odb} (log {log})")
    data = {"macros": [], "pads": [], "masters": {}}
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "units":
            data["units"] = float(fields[1])
        elif fields[0] in ("die", "core"):
            data[fields[0]] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "macro":
            data["macros"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif fields[0] == "pad":
            data["pads"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif fields[0] == "master":
            data["masters"][fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
        else:
            cannot(f"unparsed line in {dump}: {line}")
    if "units" not in data or "die" not in data or "core" not in data or not data["pads"]:
        cannot(f"{dump} lacks the die, the core or the supply pads")
    return data


def instance_power(path):
    """Workload power by kind of instance from sign-off's instance table, in mW."""
    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    pads = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            cannot(f"{path} is not in the known instance format")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(value) * 1e3 for value in row[2:6]]
                assert len(row) == 6
            except (ValueError, AssertionError):
                cannot(f"unparsed line {number} of {path}")
            cell = row[1]
            if cell.startswith("RM_IHPSG13"):
                kind = "macros"
            elif cell.startswith("sg13g2_IOPad"):
                kind = "output pads" if "Out" in cell else "input pads"
                pads[row[0]] = (cell, values)
            else:
                kind = "standard cells"
            for index, value in enumerate(values):
                kinds[kind][index] += value
    return kinds, pads


def read_ir_log(path):
    text = path.read_text() if path.exists() else ""
    found = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("worst_v", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("average_v", r"Average IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            cannot(f"no '{pattern.split('(')[0].strip()}' in {path}")
        found[key] = float(match.group(1))
    return found


def read_drops(path, net):
    """Drop of every supply terminal in mV, as (instance, x, y, drop)."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            cannot(f"{path} is not in the known voltage format")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[5])
                rows.append((row[0], float(row[3]), float(row[4]),
                             1e3 * ((CORE_VOLTS - volts) if net == "VDD" else volts)))
            except (ValueError, IndexError):
                cannot(f"unparsed line {number} of {path}")
    if not rows:
        cannot(f"no terminal in {path}")
    return rows


def read_sources(path, scale):
    """The feed boxes of the drop analysis, in um, from sign-off's script (database units)."""
    match = re.search(r"set ::so::sources \[list (.*)\]\s*$", path.read_text() if path.exists() else "", re.M)
    if not match:
        cannot(f"no feed points in {path}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not boxes:
        cannot(f"unparsed feed points in {path}")
    return [(layer, tuple(int(value) / scale for value in corners)) for layer, *corners in boxes]


def source_currents(path, sources):
    """Current leaving each feed box: every segment with one end inside it."""
    inside = [0.0] * len(sources)

    def where(x, y):
        for index, (_, box) in enumerate(sources):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return index
        return None

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != em_check.HEADER:
            cannot(f"{path} is not in the known current format")
        for number, row in enumerate(reader, 2):
            try:
                first = where(float(row[1]), float(row[2]))
                second = where(float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                cannot(f"unparsed line {number} of {path}")
            if first is not None and second is None:
                inside[first] += amperes
            elif second is not None and first is None:
                inside[second] += amperes
    return inside


def nearest_pad(box, pads, net):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    kind = "sg13g2_IOPadVdd" if net == "VDD" else "sg13g2_IOPadVss"
    candidates = [(em_check.distance(centre, pad_box), name) for name, master, pad_box in pads if master == kind]
    if not candidates:
        cannot(f"no {kind} pad in the database")
    distance, name = min(candidates)
    if distance > 60.0:
        cannot(f"feed box at ({centre[0]:g}, {centre[1]:g}) lies {distance:.0f} um from the nearest {kind}")
    return name


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return SCALE[-1][1]


def text(pixels, x, y, label, ink=(0, 0, 0)):
    for character in label:
        rows = FONT[character].split()
        for j, bits in enumerate(rows):
            for i, bit in enumerate(bits):
                if bit == "1" and 0 <= y + j < len(pixels) and 0 <= x + i < len(pixels[0]):
                    pixels[y + j][x + i] = ink
        x += 6


def drop_map(path, net, drops, top_mv, database, sources):
    """Largest drop in each pixel over the die, macros outlined, feed pads in black."""
    die = database["die"]
    scale = (die[2] - die[0]) / MAP_PIXELS
    size = MAP_PIXELS
    worst = [[None] * size for _ in range(size)]
    for _, x, y, drop in drops:
        i = min(size - 1, max(0, int((x - die[0]) / scale)))
        j = min(size - 1, max(0, int((die[3] - y) / scale)))
        if worst[j][i] is None or drop > worst[j][i]:
            worst[j][i] = drop
    # A pixel of the core between rows with no terminal of its own takes the
    # largest drop of its neighbours, so that the map has no holes.
    core = database["core"]
    inside = [(int((box[0] - die[0]) / scale), int((die[3] - box[3]) / scale),
               int((box[2] - die[0]) / scale), int((die[3] - box[1]) / scale)) for _, _, box in database["macros"]]
    filled = [row[:] for row in worst]
    for j in range(int((die[3] - core[3]) / scale) + 1, int((die[3] - core[1]) / scale)):
        for i in range(int((core[0] - die[0]) / scale) + 1, int((core[2] - die[0]) / scale)):
            if worst[j][i] is not None or any(a <= i <= c and b <= j <= d for a, b, c, d in inside):
                continue
            near = [worst[j + dj][i + di] for dj in (-1, 0, 1) for di in (-1, 0, 1) if worst[j + dj][i + di] is not None]
            if near:
                filled[j][i] = max(near)
    worst = filled
    pixels = [[(255, 255, 255)] * (size + BAR_PIXELS) for _ in range(size)]
    for j in range(size):
        for i in range(size):
            if worst[j][i] is not None:
                pixels[j][i] = colour(worst[j][i] / top_mv)

    def outline(box, ink, fill=False):
        i0, i1 = int((box[0] - die[0]) / scale), min(size - 1, int((box[2] - die[0]) / scale))
        j0, j1 = int((die[3] - box[3]) / scale), min(size - 1, int((die[3] - box[1]) / scale))
        for j in range(j0, j1 + 1):
            for i in range(i0, i1 + 1):
                if fill or j in (j0, j1) or i in (i0, i1):
                    pixels[j][i] = ink

    outline(die, (0, 0, 0))
    outline(database["core"], (128, 128, 128))
    for _, _, box in database["macros"]:
        outline(box, (0, 0, 0))
    kind = "sg13g2_IOPadVdd" if net == "VDD" else "sg13g2_IOPadVss"
    for _, master, box in database["pads"]:
        if master == kind:
            outline(box, (0, 0, 0), fill=True)
    for _, box in sources:
        outline(box, (255, 255, 255), fill=True)

    # colour bar from 0 at the bottom to the top of the scale
    left = size + 12
    for j in range(40, size - 40):
        share = (size - 40 - j) / (size - 80)
        for i in range(left, left + 14):
            pixels[j][i] = colour(share)
    text(pixels, left - 6, 28, f"{top_mv:.1f}")
    text(pixels, left - 6, size - 34, "0.0")
    text(pixels, left, size - 20, "mV")
    text(pixels, left - 4, 8, net)
    write_png(path, pixels)


def liberty_inputs(path):
    """Input pin capacitance of each cell in pF."""
    cells = collections.defaultdict(float)
    cell = pin = direction = None
    for line in path.read_text().splitlines():
        words = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
        if match:
            cell, pin, direction = match.group(1), None, None
            continue
        match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
        if match:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", words)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)\s*;", words)
        if match and cell and pin and direction == "input":
            cells[cell] += float(match.group(1))
            pin = None
    if not cells:
        cannot(f"no input capacitance in {path}")
    return cells


def supply_devices(path):
    """Gate area in um2 of each transistor of a cell whose only pins are VDD and VSS."""
    cells = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT":
            name = words[1] if sorted(words[2:]) == ["VDD", "VSS"] else None
            if name:
                cells[name] = []
        elif words[0].upper() == ".ENDS":
            name = None
        elif name and words[0].upper().startswith("M"):
            size = dict(word.split("=", 1) for word in words[6:] if "=" in word)
            try:
                width = float(size["w"].rstrip("nu")) * (1e-3 if size["w"].endswith("n") else 1.0)
                length = float(size["l"].rstrip("nu")) * (1e-3 if size["l"].endswith("n") else 1.0)
                count = int(size.get("m", "1"))
            except (KeyError, ValueError):
                cannot(f"unparsed transistor of {name} in {path}: {line.strip()}")
            cells[name].append((words[5], width * length * count))
    return cells


def access_energy(path):
    """Energy in pJ of a write and of a read at A_CLK from an SRAM Liberty."""
    text = path.read_text()
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
    if not clock:
        cannot(f"no A_CLK pin in {path}")
    energy = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.eE+-]+)\)',
                                 clock.group(1)):
        energy[when.replace(" ", "")] = float(rise)
    try:
        return energy["A_MEN&A_WEN&!A_REN"], energy["A_MEN&!A_WEN&A_REN"]
    except KeyError:
        cannot(f"no write or read energy at A_CLK in {path}")


def macro_accesses(activity, macros, kit):
    """SRAM power in mW from the simulated write and read cycles and the Liberty's energy per access."""
    text = activity.read_text()
    total = 0.0
    for name, master, _ in macros:
        write, read = access_energy(kit / f"sg13g2_sram/lib/{master}_typ_1p20V_25C.lib")
        share = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            key = re.escape(f"{name}.{pin}")
            found = re.search(rf'set "::so::activity\({key}\)" \{{(\S+) (\S+)\}}', text)
            if not found:
                cannot(f"no activity of {name}.{pin} in {activity}")
            share[pin] = float(found.group(2))
        # a cycle with A_WEN or A_REN is an access only while A_MEN is high
        if share["A_WEN"] + share["A_REN"] > 1.01 * share["A_MEN"]:
            cannot(f"{name} has write and read enables high outside A_MEN, so its accesses cannot be counted")
        cycles = CLOCK_MHZ * 1e6
        total += (share["A_WEN"] * cycles * write + share["A_REN"] * cycles * read) * 1e-12 * 1e3
    return total


def grid_overlap_pf(odb, work):
    """Plate capacitance where VDD and VSS shapes of adjacent layers overlap, in pF."""
    shapes = work / "grid_shapes.tsv"
    em_check.dump_shapes(odb, ["VDD", "VSS"], shapes)
    wires, _ = em_check.read_shapes(shapes)
    total = 0.0
    for (lower, upper), per_area in LAYER_PAIRS.items():
        for first, second in (("VDD", "VSS"), ("VSS", "VDD")):
            below = wires.get((first, lower), [])
            above = wires.get((second, upper), [])
            bins = em_check.index(above, 0.0)
            for box in below:
                seen = set()
                for i in range(int(box[0] // em_check.BIN_UM), int(box[2] // em_check.BIN_UM) + 1):
                    for j in range(int(box[1] // em_check.BIN_UM), int(box[3] // em_check.BIN_UM) + 1):
                        for n in bins.get((i, j), []):
                            if n in seen:
                                continue
                            seen.add(n)
                            other = above[n]
                            width = min(box[2], other[2]) - max(box[0], other[0])
                            height = min(box[3], other[3]) - max(box[1], other[1])
                            if width > 0 and height > 0:
                                total += width * height * per_area * 1e-6
    return total


def cell_area(path, name):
    """Width times height of a cell in um2 from the kit's cell LEF."""
    match = re.search(rf"^MACRO {name}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", path.read_text(), re.M | re.S)
    if not match:
        cannot(f"no size of {name} in {path}")
    return float(match.group(1)) * float(match.group(2))


def corner_power(signoff, odb, corner, kit, work):
    """Workload power at another corner, with sign-off's activity and parasitics."""
    names = {"typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C"),
             "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
             "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_3p6V_m40C")}
    cells, sram, pads = names[corner]
    libs = [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib", kit / f"sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    libs += [kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_{sram}.lib" for size in ("64x64", "256x32")]
    spef = signoff / "parasitics" / f"{cells}.spef"
    for path in libs + [spef, signoff / "power/ports.sdc", signoff / "activity/activity.tcl"]:
        if not path.exists():
            cannot(f"{path} not found")
    script = work / f"power_{corner}.tcl"
    script.write_text(POWER_TCL)
    log = work / f"power_{corner}.log"
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                              env=dict(os.environ, RAIL_LIBS=" ".join(str(path) for path in libs), RAIL_ODB=str(odb),
                                       RAIL_SPEF=str(spef), RAIL_PORTS=str(signoff / "power/ports.sdc"),
                                       RAIL_ACTIVITY=str(signoff / "activity/activity.tcl")),
                              capture_output=True, text=True, timeout=3600, cwd=work)
    except subprocess.TimeoutExpired:
        cannot(f"the {corner} power run timed out")
    log.write_text(done.stdout + done.stderr)
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s", done.stdout, re.M)
        if done.returncode != 0 or not match:
            cannot(f"no {name} row in the {corner} power report (log {log})")
        groups[name] = (float(match.group(2)) * 1e3, float(match.group(1)) * 1e3)
    return groups


def em_summary(path, lef, core):
    """Worst item of each kind from the full output of scripts/em_check.py."""
    text = path.read_text() if path.exists() else ""
    verdict = re.search(r"^EM (PASS|FAIL): .*?, (\d+) of (\d+) items over", text, re.M)
    if not verdict:
        cannot(f"no verdict line of em_check in {path}")
    pattern = re.compile(r"^\s*([0-9.]+)\s+(VDD|VSS) (\S+) (segment|via) (?:at )?\(([-0-9.e]+), ([-0-9.e]+)\)"
                         r"(?:-\([-0-9.e]+, [-0-9.e]+\))? ([0-9.e+-]+) mA (?:in ([0-9.e+-]+) um|over (\d+ cuts of [0-9.e+-]+) um2)"
                         rf"(?: \({re.escape(em_check.DETOUR_NOTE)}\))?$")
    worst = {}
    rows = 0
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        rows += 1
        ratio, net, layer, kind = float(match.group(1)), match.group(2), match.group(3), match.group(4)
        x, y = float(match.group(5)), float(match.group(6))
        region = "grid" if core[0] <= x <= core[2] and core[1] <= y <= core[3] else "pad connection"
        key = (region, kind, layer)
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, net, x, y, float(match.group(7)), match.group(8) or match.group(9))
    if rows != int(verdict.group(3)):
        cannot(f"{path} lists {rows} of {verdict.group(3)} items; run em_check with --worst at least that")
    limits = em_check.read_limits(lef)
    return verdict, worst, limits


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("signoff", nargs="?", default="build/signoff/full", type=pathlib.Path)
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", type=pathlib.Path)
    parser.add_argument("--em", type=pathlib.Path, required=True,
                        help="output of scripts/em_check.py on the same run, with --worst above the item count")
    parser.add_argument("--run", required=True, help="name of the run, printed with every figure")
    parser.add_argument("--target", default="rail-report", help="make target named in the page header")
    parser.add_argument("--figures", default="doc/figures", type=pathlib.Path)
    parser.add_argument("--work", default="build/scr/rails", type=pathlib.Path)
    parser.add_argument("--corners", action="store_true", help="also the workload power at the slow and fast corners")
    parser.add_argument("--out", type=pathlib.Path,
                        help="write the tables as the run's supply page (runs/NNN-power.rst) instead of printing them")
    arguments = parser.parse_args()
    # Absolute paths, since the power sessions run with the work folder as
    # their directory.
    for name in ("signoff", "odb", "em", "figures", "work"):
        setattr(arguments, name, getattr(arguments, name).resolve())
    if arguments.out:
        arguments.out = arguments.out.resolve()

    signoff = arguments.signoff
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    lef = kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"
    for path in (signoff / "report.json", signoff / "power/instances.tsv", arguments.odb, arguments.em, lef):
        if not path.exists():
            cannot(f"{path} not found")
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.figures.mkdir(parents=True, exist_ok=True)
    run = arguments.run
    # a release run is named by its release (release-1.1), not by a number
    label = f"the release run of {run.replace('-', ' ')}" if run.startswith("release-") else f"run {run}"
    out = []

    # sign-off's own figures
    report = read_json(signoff / "report.json")
    check_inputs(report, arguments.odb)
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            cannot(f"sign-off's {check} check did not pass ({status})")
    total_mw = figure(report, "power_mw")
    macro_mw = figure(report, "macro_power_mw")
    pad_mw = figure(report, "pad_power_mw")
    cells_mw = total_mw - macro_mw - pad_mw
    window_ms = figure(report, "workload_ns") / 1e6
    start_ms = figure(report, "bench_sustained_start_ns") / 1e6

    # database
    database = dump_database(arguments.odb, arguments.work)

    # power by kind, from the instance table, against the report
    kinds, pads = instance_power(signoff / "power/instances.tsv")
    agree(sum(values[3] for values in kinds.values()), total_mw, "instance table and report.json total power")
    agree(kinds["macros"][3], macro_mw, "instance table and report.json macro power")
    agree(kinds["input pads"][3] + kinds["output pads"][3], pad_mw, "instance table and report.json pad power")
    core_mw = cells_mw + macro_mw
    board_mw = kinds["output pads"][1]
    pad_internal_mw = kinds["output pads"][0] + kinds["input pads"][0]
    out.append(f"Power per rail ({label}, typical corner, sustained window of {window_ms:.3f} ms from "
               f"{start_ms:.3f} ms of the workload run)\n")
    rows = [
        ["`VDD` / `VSS`, 1.20 V", "standard cells", f"{cells_mw:.2f}", f"{cells_mw / CORE_VOLTS:.1f}",
         f"{WORKLOAD_FACTOR * cells_mw:.2f}", f"{WORKLOAD_FACTOR * cells_mw / CORE_VOLTS:.1f}"],
        ["", "SRAM macros", f"{macro_mw:.2f}", f"{macro_mw / CORE_VOLTS:.2f}",
         f"{WORKLOAD_FACTOR * macro_mw:.2f}", f"{WORKLOAD_FACTOR * macro_mw / CORE_VOLTS:.2f}"],
        ["", "core rail in all", f"{core_mw:.2f}", f"{core_mw / CORE_VOLTS:.1f}",
         f"{WORKLOAD_FACTOR * core_mw:.2f}", f"{WORKLOAD_FACTOR * core_mw / CORE_VOLTS:.1f}"],
        ["`IOVDD` / `IOVSS`, 3.3 V", "output pads into the board's 5 pF", f"{board_mw:.2f}",
         f"{board_mw / IO_VOLTS:.2f}", f"{WORKLOAD_FACTOR * board_mw:.2f}",
         f"{WORKLOAD_FACTOR * board_mw / IO_VOLTS:.2f}"],
        ["`IOVDD` and `VDD`", "pad cells' internal power, split between the rails as the report does not show",
         f"{pad_internal_mw:.2f}", f"at most {pad_internal_mw / CORE_VOLTS:.2f}",
         f"{WORKLOAD_FACTOR * pad_internal_mw:.2f}", f"at most {WORKLOAD_FACTOR * pad_internal_mw / CORE_VOLTS:.2f}"],
    ]
    out.append(table(["Rail", "Drawn by", "Workload (mW)", "Current (mA)", "1.25 x workload (mW)",
                      "Current at 1.25 x (mA)"], rows))
    parts = [(name, figure(report, key)) for name, key in
             (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
              ("combinational logic", "combinational_power_mw"), ("leakage", "leakage_power_mw"))]
    agree(sum(value for name, value in parts[:3]), cells_mw, "clock, register and logic power and the standard cells")
    out.append("Standard cells by group: " + ", ".join(f"{name} {value:.2f} mW" for name, value in parts)
               + " (leakage is part of the other three).\n")
    strobe = pads.get("u_pad_bp_strobe")
    if strobe is None:
        cannot("no u_pad_bp_strobe in the instance table")
    accesses_mw = macro_accesses(signoff / "activity/activity.tcl", database["macros"], kit)
    out.append(f"SRAM power counted from the simulated write and read cycles of each macro and the typical "
               f"Liberty's energy per write and per read: {accesses_mw:.2f} mW, against {macro_mw:.2f} mW from "
               f"the power analysis, which weighs the Liberty's access states by signal probabilities.\n")
    out.append(f"The `bp_strobe` pad alone draws {strobe[1][3]:.2f} mW of the pad power, since the strobe runs "
               f"at 35 MHz whatever the receiver does.\n")


    # drop per rail, feed currents, pictures
    ir_rows = []
    pad_rows = []
    maps = {}
    ir_items = {item["name"]: item["text"] for item in report["checks"]["ir"].get("items", [])}
    scans = {}
    for net in ("VDD", "VSS"):
        log = read_ir_log(signoff / f"ir/{net}.log")
        drops = read_drops(signoff / f"ir/{net}.voltage.csv", net)
        sources = read_sources(signoff / f"ir/{net}.tcl", database["units"])
        currents = source_currents(signoff / f"ir/{net}.current.csv", sources)
        agree(log["power_w"] * 1e3, core_mw, f"{net} analysis power and the core rail power")
        agree(sum(currents) * 1e3, log["power_w"] / CORE_VOLTS * 1e3, f"{net} feed currents and the analysed current")
        worst = max(drops, key=lambda row: row[3])
        agree(worst[3], log["worst_v"] * 1e3, f"{net} worst terminal drop and the analysis log")
        stated = re.search(r"([0-9.]+) mV at (\S+) \(", ir_items.get(f"drop/{net}", ""))
        if not stated:
            cannot(f"no drop/{net} item in the report's ir check")
        if stated.group(2) != worst[0] and abs(float(stated.group(1)) - worst[3]) > 0.01:
            fail(f"{net} worst drop {worst[3]:.3f} mV at {worst[0]} against sign-off's {stated.group(1)} mV at "
                 f"{stated.group(2)}")
        logic = max((row for row in drops if not row[0].startswith("FILLER")), key=lambda row: row[3])
        names = {name for name, _, _ in database["macros"]}
        macros = max((row for row in drops if row[0] in names), key=lambda row: row[3])
        scans[net] = (drops, sources)
        ir_rows.append([f"`{net}`", f"{worst[3]:.2f} ({100 * worst[3] / 1e3 / CORE_VOLTS:.3f}%)",
                        f"{log['average_v'] * 1e3:.2f}",
                        f"`{logic[0]}` at ({logic[1]:g}, {logic[2]:g})",
                        f"{macros[3]:.2f} at `{macros[0]}`",
                        f"{WORKLOAD_FACTOR * worst[3]:.2f} ({100 * WORKLOAD_FACTOR * worst[3] / 1e3 / CORE_VOLTS:.3f}%)",
                        f"{IR_LIMIT_PCT}% at the workload, {WORKLOAD_FACTOR * IR_LIMIT_PCT:.0f}% at 1.25 x"])
        per_pad = collections.defaultdict(float)
        for (layer, box), amperes in zip(sources, currents):
            per_pad[nearest_pad(box, database["pads"], net)] += amperes
        average = sum(per_pad.values()) / len(per_pad)
        for name, amperes in sorted(per_pad.items()):
            pad_rows.append([f"`{name}`", f"{amperes * 1e3:.2f}", f"{WORKLOAD_FACTOR * amperes * 1e3:.2f}",
                             f"{amperes / average:.2f}"])
        maps[net] = max(row[3] for row in drops)
    top = max(maps.values())
    top = math.ceil(top * 2) / 2
    for net, (drops, sources) in scans.items():
        drop_map(arguments.figures / f"ir_{net.lower()}.png", net, drops, top, database, sources)
    out.append(f"Static drop per rail ({label}, sign-off ir check, typical corner, workload power)\n")
    out.append(table(["Rail", "Worst drop, mV", "Average drop, mV", "Worst logic cell", "Worst SRAM pin, mV",
                      "At 1.25 x, mV", "Limit"], ir_rows))
    out.append(f"Current of each core supply pad ({label}, from the segment currents of the ir check)\n")
    out.append(table(["Pad", "Workload (mA)", "At 1.25 x (mA)", "Against the mean of its rail"], pad_rows))
    out.append(f"Pictures: doc/figures/ir_vdd.png and doc/figures/ir_vss.png, colour scale 0 to {top:.1f} mV "
               f"for both, {(database['die'][2] - database['die'][0]) / MAP_PIXELS:.1f} um a pixel.\n")

    # electromigration by kind
    verdict, worst, limits = em_summary(arguments.em, lef, database["core"])
    em_rows = []
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
             "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    for region in ("grid", "pad connection"):
        for kind in ("segment", "via"):
            for layer in order:
                key = (region, kind, layer)
                if key not in worst:
                    continue
                ratio, net, x, y, milliamperes, size = worst[key]
                if kind == "segment":
                    limit = f"{limits[layer][1]:g} mA/um"
                    shape = f"{size} um wide"
                else:
                    limit = f"{limits[layer][1]:g} mA/um2"
                    shape = f"{size} um2"
                em_rows.append([region, f"{layer} {kind}", f"{net} at ({x:g}, {y:g})", f"{milliamperes:g} mA, {shape}",
                                limit, f"{100 * EM_SHARE * ratio:.1f}%", f"{ratio:.3f}"])
    out.append(f"Electromigration by kind ({label}, scripts/em_check.py on the ir check's currents; "
               f"{verdict.group(3)} items, {verdict.group(2)} over)\n")
    out.append(table(["Where", "Kind", "Worst item", "Current at the workload", "Kit limit (LEF DC)",
                      "Share of the limit at 1.25 x", "Share of the 60% allowance"], em_rows))

    # on-chip capacitance between VDD and VSS
    inputs = liberty_inputs(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    devices = supply_devices(kit / "sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
    pin_pf = sum(inputs.get(name, 0.0) * number for name, (_, number, _) in database["masters"].items())
    wire_pf = figure(report, "wire_capacitance_typ_1p20V_25C_pf")
    supply_cells = []
    decap_pf = 0.0
    for name, (kind, number, area) in sorted(database["masters"].items()):
        if name not in devices:
            continue
        farads = sum(EPSILON_OXIDE_F_PER_M / (OXIDE_NM[model] * 1e-9) * gate_um2 * 1e-12
                     for model, gate_um2 in devices[name])
        decap_pf += farads * number * 1e12
        if devices[name]:
            supply_cells.append(f"{number} `{name}` ({farads * 1e15:.1f} fF each)")
    fill_um2 = sum(number * area for name, (kind, number, area) in database["masters"].items()
                   if kind == "CORE_SPACER" and name in devices and not devices[name])
    decap8 = devices.get("sg13g2_decap_8")
    if not decap8:
        cannot("no sg13g2_decap_8 in the kit's CDL")
    decap8_ff = sum(EPSILON_OXIDE_F_PER_M / (OXIDE_NM[model] * 1e-9) * gate * 1e-12 for model, gate in decap8) * 1e15
    decap8_area = cell_area(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", "sg13g2_decap_8")
    switching_mw = figure(report, "switching_power_mw")
    volts2_hz = CORE_VOLTS ** 2 * CLOCK_MHZ * 1e6
    switched_pf = core_mw * 1e-3 / volts2_hz * 1e12
    toggled_pf = 2 * switching_mw * 1e-3 / volts2_hz * 1e12
    nodes_pf = wire_pf + pin_pf
    idle_pf = nodes_pf - toggled_pf
    grid_pf = grid_overlap_pf(arguments.odb, arguments.work)
    chip_pf = idle_pf + decap_pf + grid_pf
    resistance_logic = GATE_TIME_CONSTANT_PS * 1e-12 / (idle_pf * 1e-12)
    grid = {net: read_ir_log(signoff / f"ir/{net}.log")["average_v"] / (core_mw * 1e-3 / CORE_VOLTS)
            for net in ("VDD", "VSS")}
    count = {net: sum(1 for _, master, _ in database["pads"] if master == f"sg13g2_IOPad{net.capitalize()}")
             for net in ("VDD", "VSS")}
    inductance = PAD_INDUCTANCE_NH * 1e-9 * (1 / count["VDD"] + 1 / count["VSS"])
    resistance_bond = BOND_RESISTANCE_OHM * (1 / count["VDD"] + 1 / count["VSS"])
    resistance = resistance_logic + grid["VDD"] + grid["VSS"] + resistance_bond
    capacitance = chip_pf * 1e-12
    resonance_mhz = 1 / (2 * math.pi * math.sqrt(inductance * capacitance)) / 1e6
    damping = resistance / 2 * math.sqrt(capacitance / inductance)
    decay_ns = 2 * inductance / resistance * 1e9
    step_v = CORE_VOLTS * switched_pf / (switched_pf + chip_pf)
    needed_pf = switched_pf * (2 * CORE_VOLTS / THRESHOLD_VOLTS - 1)
    out.append(f"On-chip capacitance between VDD and VSS (estimate, {label})\n")
    out.append(table(["Item", "Value", "Source"], [
        ["decoupling cells", f"{decap_pf:.1f} pF" + (f": {', '.join(supply_cells)}" if supply_cells else ""),
         "cells of the database whose only pins are VDD and VSS, gate area from the kit's CDL"],
        ["fill cells", f"{fill_um2 / 1e6:.3f} mm2, no transistors", "the kit's CDL"],
        ["signal wires", f"{wire_pf:.1f} pF", "report.json, typical-corner extraction"],
        ["cell inputs", f"{pin_pf:.1f} pF", "Liberty input capacitance of every placed cell, typical corner"],
        ["switched each cycle (Larsson's C_s)", f"{switched_pf:.1f} pF",
         f"core power / (V^2 f) = {core_mw:.2f} mW / (1.2 V)^2 / 140 MHz"],
        ["nodes that toggle in a cycle", f"{toggled_pf:.1f} pF", f"twice the switching power {switching_mw:.2f} mW / (V^2 f)"],
        ["non-switching nodes (decoupling through their drivers)", f"{idle_pf:.1f} pF", "wires and inputs less the toggled nodes"],
        ["supply grid", f"{grid_pf:.2f} pF", "overlap of VDD and VSS shapes on adjacent layers from Metal4 up, "
         "times the process specification's area capacitance (shapes of one net that overlap count twice)"],
        ["on-chip capacitance, C", f"{chip_pf:.1f} pF", "decoupling cells, non-switching nodes and grid"],
        ["Larsson's decoupling for noise under V_T peak to peak", f"{needed_pf:.1f} pF",
         f"C_s (2 V / V_T - 1), V_T = {THRESHOLD_VOLTS} V"],
        ["decap cells that the fill area would hold", f"{fill_um2 / decap8_area * decap8_ff / 1e6:.2f} nF",
         f"`sg13g2_decap_8`, {decap8_ff:.1f} fF in {decap8_area:.1f} um2, over all fill"],
    ]))
    out.append(f"Supply resonance (estimate, {label})\n")
    out.append(table(["Item", "Value", "Source"], [
        ["inductance of one supply connection", f"{PAD_INDUCTANCE_NH:g} nH", "assumed: bond wire and package lead"],
        ["loop inductance, L", f"{inductance * 1e9:.2f} nH",
         f"{count['VDD']} VDD and {count['VSS']} VSS connections in parallel, no mutual inductance"],
        ["bond wire resistance", f"{BOND_RESISTANCE_OHM:g} ohm each, {resistance_bond:.3f} ohm in the loop", "assumed"],
        ["grid resistance", f"{grid['VDD']:.3f} ohm (VDD) and {grid['VSS']:.3f} ohm (VSS)",
         "average static drop over the rail current, ir check"],
        ["resistance of the non-switching circuits", f"{resistance_logic:.3f} ohm",
         f"gate time constant {GATE_TIME_CONSTANT_PS:g} ps (assumed) over C"],
        ["series resistance, R", f"{resistance:.3f} ohm", "sum of the three"],
        ["resonance, 1 / (2 pi sqrt(L C))", f"{resonance_mhz:.0f} MHz", f"clock {CLOCK_MHZ:g} MHz"],
        ["damping factor, (R / 2) sqrt(C / L)", f"{damping:.3f}", ""],
        ["decay time constant, 2 L / R", f"{decay_ns:.1f} ns", f"{decay_ns / (1e3 / CLOCK_MHZ):.1f} clock periods"],
        ["charge-sharing step, V C_s / (C_s + C)", f"{step_v:.2f} V", "all of a cycle's charge at one instant"],
    ]))

    # other corners
    if arguments.corners:
        # The same run at the typical corner must give sign-off's own figure.
        typical = corner_power(signoff, arguments.odb, "typical", kit, arguments.work)
        agree(typical["Total"][0], total_mw, "the typical-corner rerun and report.json total power")
        rows = []
        for corner, volts in (("typical", 1.20), ("slow", 1.08), ("fast", 1.32)):
            groups = typical if corner == "typical" else corner_power(signoff, arguments.odb, corner, kit, arguments.work)
            cells = groups["Total"][0] - groups["Macro"][0] - groups["Pad"][0]
            leakage = groups["Total"][1] - groups["Macro"][1] - groups["Pad"][1]
            rows.append([f"{corner}, {volts:.2f} V", f"{cells:.2f}", f"{groups['Macro'][0]:.2f}",
                         f"{groups['Pad'][0]:.2f}", f"{leakage:.3f}", f"{(cells + groups['Macro'][0]) / volts:.1f}",
                         f"{WORKLOAD_FACTOR * (cells + groups['Macro'][0]) / volts:.1f}"])
        out.append(f"Workload power at each corner ({label}, sign-off's activity and each corner's extracted "
                   f"parasitics; the typical row is the same run repeated, which agrees with report.json)\n")
        out.append(table(["Corner", "Standard cells (mW)", "Macros (mW)", "Pads (mW)", "Leakage of the cells (mW)",
                          "Core current (mA)", "Core current at 1.25 x (mA)"], rows))

    if arguments.out:
        title = f"Supply figures of {label}"
        header = [f".. Generated by scripts/rail_report.py (make {arguments.target} RUN={run}) from the",
                  f"   sign-off folder and the final database of {label}. Do not edit: run the",
                  "   target again on a new run.", "", title, "=" * len(title), ""]
        arguments.out.write_text("\n".join(header + out).rstrip("\n") + "\n")
    else:
        print("\n".join(out))
    print(f"RAIL REPORT DONE: run {run}, {signoff}, {arguments.odb}" + (f", {arguments.out}" if arguments.out else ""))


if __name__ == "__main__":
    main()
