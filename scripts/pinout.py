#!/usr/bin/env python3
"""Write doc/pinout.rst, the pad table of the chip, from the final database.

  pinout.py [--odb FINAL_ODB] [--config signoff/muriqui_crx.toml] [--out doc/pinout.rst]

The pad ring is read from the database by scripts/views/pinout.tcl in an
OpenROAD session: pad cells, bond pads, ports and the scan chains, traced
from each scan output pad back to its scan input pad. The use of a pad in
each mode comes from the modes' SDC files (named in the sign-off
configuration): the pins held by set_case_analysis, the clocks, the scan
chains; its function in func from the pin table of doc/interface.rst.
Every pad must be found in each source, or the script fails.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import tomllib

SIDES = ("south", "east", "north", "west")


def fail(message):
    sys.exit(f"pinout.py: {message}")


def dump(odb):
    environment = dict(os.environ, VIEWS_ODB=odb)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views", "pinout.tcl")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "SCRIPT FINISHED" not in result.stdout:
        fail(f"pinout.tcl failed:\n{result.stdout}\n{result.stderr}")
    facts = {"die": [], "pad": [], "bond": [], "port": [], "chain": []}
    for line in result.stdout.splitlines():
        if line.startswith("FACT\t"):
            fields = line.split("\t")[1:]
            if fields[0] not in facts:
                fail(f"unknown fact: {line}")
            facts[fields[0]].append(fields[1:])
    return facts


def sdc_statements(path, root, seen=None):
    """The SDC's statements, with sourced files read in place."""
    seen = seen or set()
    if path in seen:
        fail(f"{path} sources itself")
    seen.add(path)
    with open(os.path.join(root, path)) as handle:
        text = handle.read().replace("\\\n", " ")
    statements = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "source":
            statements += sdc_statements(words[1], root, seen)
        else:
            statements.append(line)
    return statements


def mode_facts(statements):
    """Held pins, clock ports and variables of one mode."""
    variables = {}
    held = {}
    clocks = {}
    for line in statements:
        match = re.match(r"set\s+(\w+)\s+([0-9.]+)\s*$", line)
        if match:
            variables[match.group(1)] = float(match.group(2))
        match = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            for port in match.group(2).split():
                held[port] = match.group(1)
        match = re.match(r"create_clock\s+.*-period\s+(\$?\w[\w.]*)\s+\[get_ports\s+(\w+)\]", line)
        if match:
            period = match.group(1)
            period = variables[period[1:]] if period.startswith("$") else float(period)
            clocks[match.group(2)] = period
        match = re.match(r"create_generated_clock\s+.*\[get_ports\s+(\w+)\]\s*$", line)
        if match:
            clocks[match.group(1)] = None
    return held, clocks


def interface_functions(path):
    """Function text of each pin from the pin table of the interface document."""
    with open(path) as handle:
        text = handle.read()
    section = text.split("\nPins\n----\n", 1)
    if len(section) != 2:
        fail(f"no section Pins in {path}")
    rows = re.findall(r"\* - (.+?)\n\s+- (.+?)\n\s+- (.+?)\n\s+- (.+?)\n\s+- (.+?)(?=\n\s+\* -|\n\n|\Z)",
                      section[1].split("\n\nEvery side")[0], re.S)
    functions = {}
    for pins, _side, _direction, _clock, function in rows[1:]:
        function = " ".join(function.split())
        for pin in re.findall(r"`([^`]+)`", pins):
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
            if match:
                base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
                for bit in range(low, high + 1):
                    functions[f"{base}[{bit}]"] = function
            else:
                functions[pin] = function
    if not functions:
        fail(f"no pins read from {path}")
    return functions


def io_voltages(config):
    """Core and I/O supply voltages of each corner, from its pad Liberty name."""
    found = []
    for corner in config.get("corner", []):
        for lib in corner.get("extra_lib", []):
            match = re.search(r"_(\d+p\d+)V_(\d+p\d+)V_", os.path.basename(lib))
            if match:
                core, io = (float(value.replace("p", ".")) for value in match.groups())
                found.append((corner["name"], corner.get("role", ""), core, io))
    if not found:
        fail("no pad Liberty with its voltages in the corners")
    return found


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def pad_number_key(side, x, y):
    """Counter-clockwise from the south-west corner."""
    order = SIDES.index(side)
    along = {"south": x, "east": y, "north": -x, "west": -y}[side]
    return (order, along)


def drive_of(master):
    match = re.search(r"(\d+)mA", master)
    if match:
        return f"{match.group(1)} mA"
    if master.endswith("In"):
        return "input"
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb")
    parser.add_argument("--config", default="signoff/muriqui_crx.toml")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--out", default="doc/pinout.rst")
    arguments = parser.parse_args()
    root = os.getcwd()

    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    facts = dump(arguments.odb)
    with open(arguments.odb, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]

    die = [float(value) for value in facts["die"][0]]
    ports = {name: (direction, net) for name, direction, net in facts["port"]}
    bonds = [(name, [float(value) for value in box], net) for name, *box, net in facts["bond"]]
    chains = {}
    for scan_in, scan_out, flops, latches in facts["chain"]:
        chains[scan_in] = ("in", scan_out, int(flops), int(latches))
        chains[scan_out] = ("out", scan_in, int(flops), int(latches))
    chain_index = {name: index for index, name in enumerate(sorted(
        (scan_in for scan_in, *_ in facts["chain"]), key=lambda name: int(re.search(r"(\d+)\]$", name).group(1))))}

    modes = []
    for mode in config.get("mode", []):
        statements = []
        for path in mode["sdc"]:
            statements += sdc_statements(path, root)
        modes.append((mode["name"], *mode_facts(statements)))
    if [mode[0] for mode in modes] != ["func", "bist", "shift", "capture"]:
        fail(f"modes {[mode[0] for mode in modes]}, expected func, bist, shift and capture")
    functions = interface_functions(arguments.interface)

    rows = []
    for name, master, kind, *rest in facts["pad"]:
        box = [float(value) for value in rest[0:4]]
        supplies = dict(item.split(":") for item in rest[4].split()) if len(rest) > 4 else {}
        # the bond pad that touches the pad cell
        touching = [bond for bond in bonds
                    if bond[1][0] <= box[2] + 0.001 and bond[1][2] >= box[0] - 0.001
                    and bond[1][1] <= box[3] + 0.001 and bond[1][3] >= box[1] - 0.001]
        if len(touching) != 1:
            fail(f"pad {name} touches {len(touching)} bond pads")
        _bond, (bx0, by0, bx1, by1), net = touching[0]
        x, y = (bx0 + bx1) / 2, (by0 + by1) / 2
        side = side_of(x, y, die)
        if kind == "PAD_POWER":
            signal, direction = net, "supply"
            ring = "core" if supplies.get("iovdd") != net and supplies.get("iovss") != net else "I/O"
            supply = f"{ring} ring"
        else:
            port = [port for port, (_direction, port_net) in ports.items() if port_net == net]
            if len(port) != 1:
                fail(f"pad {name}: bond pad net {net} is not one port")
            signal = port[0]
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[signal][0]]
            supply = f"{supplies.get('iovdd', '-')}/{supplies.get('iovss', '-')}"
        rows.append({"name": name, "master": master, "kind": kind, "x": x, "y": y, "side": side,
                     "signal": signal, "direction": direction, "supply": supply})

    if len(rows) != 80:
        fail(f"{len(rows)} pads, expected 80")
    rows.sort(key=lambda row: pad_number_key(row["side"], row["x"], row["y"]))

    _func_name, _func_held, func_clocks = modes[0]
    for number, row in enumerate(rows, 1):
        row["number"] = number
        signal = row["signal"]
        uses = []
        for mode, held, clocks in modes:
            if row["direction"] == "supply":
                uses.append("supply")
            elif signal in held:
                uses.append(f"held {held[signal]}")
            elif mode in ("func", "bist"):
                if mode == "bist" and signal in functions:
                    uses.append("as func")
                elif signal in functions:
                    uses.append(functions[signal])
                else:
                    fail(f"{signal} has no function in {arguments.interface}")
            elif signal in chains and (mode == "shift" or chains[signal][0] == "out"):
                # the scan outputs follow test_mode; the scan inputs matter only while scan_en is high
                role, _other, _flops, _latches = chains[signal]
                index = chain_index[signal if role == "in" else chains[signal][1]]
                uses.append(f"scan {role}, chain {index}")
            elif signal in clocks:
                uses.append(f"scan clock, {1000.0 / clocks[signal]:.0f} MHz")
            elif signal in func_clocks and row["direction"] == "in":
                uses.append("not used, test_mode selects clk")
            elif signal == "rst_n":
                uses.append("reset, straight to the flops")
            elif row["direction"] == "in":
                uses.append("tester input" if mode == "shift" or signal != "scan_en" else "timed, falls before capture")
            else:
                uses.append("tester output")
        row["uses"] = uses

    counts = {}
    for row in rows:
        counts[row["master"]] = counts.get(row["master"], 0) + 1
    voltages = io_voltages(config)
    typical = [entry for entry in voltages if entry[1] == "typical"]
    low = min(entry[2] for entry in voltages), min(entry[3] for entry in voltages)
    high = max(entry[2] for entry in voltages), max(entry[3] for entry in voltages)

    paragraphs = [
        "This table lists all 80 pads of the chip as the final database places them. Pads are numbered "
        "counter-clockwise from the south-west corner, looking at the top of the die: the south side from "
        "west to east (1 to 20), the east side from south to north (21 to 40), the north side from east to "
        "west (41 to 60) and the west side from north to south (61 to 80). The centre is the bond pad's, in "
        f"um from the die origin at its lower left corner; the die is {die[2] - die[0]:.0f} um by "
        f"{die[3] - die[1]:.0f} um. Each bond pad has a passivation opening on TopMetal2, where the LEF "
        "abstract of the hand-off views has its pin.",
        "The drive is the pad cell's, from its name in the kit's I/O library. Every signal pad takes its "
        "driver and receiver supply from the I/O ring (IOVDD/IOVSS) and its core side from VDD/VSS. "
        + (f"The core supply VDD is {typical[0][2]:.2f} V and the I/O supply IOVDD {typical[0][3]:.2f} V at "
           "the typical corner; " if typical else "")
        + f"over the corners VDD spans {low[0]:.2f} to {high[0]:.2f} V and IOVDD {low[1]:.2f} to {high[1]:.2f} V.",
        "The use in each mode comes from the modes' SDC files: a pin that set_case_analysis holds is "
        "\"held\" at its value, clk is the only clock in shift and capture, and every other pin is timed "
        "against it with the tester's budget there. The scan chains are traced in the database, from each "
        "scan output pad over the chain's flops back to its scan input pad; the scan outputs follow "
        "test_mode, so they carry the chains in capture too, while the scan inputs are plain tester inputs "
        "once scan_en is low. In test mode the asynchronous resets come from rst_n directly "
        "(specification, section Modes). The func column is the pin's function from the interface "
        "specification, section Pins; bist uses the pins as func does, with bist_en held at 1.",
        "Pad cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + ".",
    ]
    title = "Muriqui-CRX pinout"
    lines = [
        f".. Generated by scripts/pinout.py from {arguments.odb}",
        f"   (SHA-256 {digest}...), {arguments.config} and the SDC files of",
        f"   its modes, and {arguments.interface}. Do not edit: run make pinout.",
        "",
        title, "=" * len(title), "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    lines += ["Scan chains:", ""]
    for scan_in, scan_out, flops, latches in sorted(facts["chain"], key=lambda chain: chain_index[chain[0]]):
        lines.append(f"- chain {chain_index[scan_in]}: {scan_in} to {scan_out}, {flops} flops and {latches} lockup latch"
                     + ("es" if int(latches) != 1 else ""))
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    header = ["No.", "Side", "x (um)", "y (um)", "Signal", "Dir.", "Pad cell", "Drive", "Supply",
              "func", "bist", "shift", "capture"]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for row in rows:
        cells = [str(row["number"]), row["side"], f"{row['x']:.3f}", f"{row['y']:.3f}", f"``{row['signal']}``",
                 row["direction"], row["master"], drive_of(row["master"]) if row["kind"] != "PAD_POWER" else "none",
                 row["supply"], *row["uses"]]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pinout.py: {len(rows)} pads, {len(facts['chain'])} scan chains, {arguments.out} written")


if __name__ == "__main__":
    main()
