#!/usr/bin/env python3
"""Idle power: standard-cell power in carrier search over the sustained workload."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
FINAL_ODB = "build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb"
SCOPE = "idle_power_window/bench/dut"
PERIOD_NS = 7.142

WRITE_TCL = """
read_db $::env(IDLE_ODB)
write_verilog -remove_cells {bondpad_70x70} $::env(IDLE_NETLIST)
"""

# Typical corner, as for the power figure of sign-off
POWER_TCL = """
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $::env(IDLE_ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_SAIF)
report_activity_annotation
report_power -digits 6
"""


def fail(text):
    print(f"IDLE POWER FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=dict(os.environ, **(environment or {})))
    except FileNotFoundError:
        fail(f"cannot run, {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"cannot run, {command[0]} timed out (log {log})")
    if done.returncode != 0:
        fail(f"cannot run, {command[0]} exited with {done.returncode} (log {log})")
    return log.read_text()


def openroad(script, log, environment):
    script_file = log.with_suffix(".tcl")
    script_file.write_text(script)
    return run(["openroad", "-no_init", "-threads", "2", "-exit", str(script_file)], log, 1800, environment)


def window(text, log):
    found = re.findall(r"^IDLE WINDOW ([0-9.]+) ([0-9.]+)$", text, re.M)
    if len(found) != 1:
        fail(f"cannot run, no activity window in {log}")
    start, stop = (float(value) for value in found[0])
    if stop <= start:
        fail(f"cannot run, empty activity window {start} to {stop} ns in {log}")
    return start, stop


def trim(saif, start_ns, stop_ns):
    """Give the SAIF the window's own duration."""
    # Verilator counts toggles and T1 from $dumpvars on, but gives DURATION
    # and T0 from time zero, which would dilute every activity by the time
    # before the window. DURATION becomes the window and T0 the rest of it.
    text = saif.read_text()
    unit = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not unit or not re.search(r"\(DURATION \d+\)", text):
        fail(f"cannot run, {saif} has no timescale or duration")
    scale = 1000.0 if unit.group(1) == "ps" else 1.0
    duration = round((stop_ns - start_ns) * scale)
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)

    def rest(match):
        high, z_time, x_time = int(match.group(2)), int(match.group(3)), int(match.group(4))
        low = duration - high - z_time - x_time
        if low < 0:
            fail(f"cannot run, {saif} has a net high for longer than the window")
        return f"(T0 {low}) (T1 {high}) (TZ {z_time}) (TX {x_time})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", rest, text)
    saif.write_text(text)


def standard_cell_mw(report, log):
    """Total less macros and pads, from report_power."""
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", report, re.M)
        if not found:
            fail(f"cannot run, no {name} row in the power report {log}")
        try:
            groups[name] = float(found.group(4)) * 1e3
        except ValueError:
            fail(f"cannot run, unparsed power row in {log}: {found.group(0)}")
    counts = {kind: re.search(rf"^{kind}\s+(\d+)$", report, re.M) for kind in ("saif", "unannotated")}
    if not all(counts.values()):
        fail(f"cannot run, no activity annotation counts in {log}")
    annotated, missing = (int(counts[kind].group(1)) for kind in ("saif", "unannotated"))
    return groups["Total"] - groups["Macro"] - groups["Pad"], groups, 100.0 * annotated / max(1, annotated + missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=FINAL_ODB, type=pathlib.Path)
    parser.add_argument("--work", default="build/scr/idle", type=pathlib.Path)
    arguments = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    for path in (arguments.odb, kit, pathlib.Path("tb/muriqui_crx_tb.sv"), pathlib.Path("tests/cases")):
        if not path.exists():
            fail(f"cannot run, {path} not found")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    source = "final netlist" if str(arguments.odb) == FINAL_ODB else f"estimate from the netlist of {arguments.odb.name}"

    # netlist of the database
    # The database is copied first, so that the netlist and the power run
    # read the same one even if the flow writes it again meanwhile.
    database = work / "design.odb"
    shutil.copyfile(arguments.odb, database)
    netlist = work / "netlist.v"
    openroad(WRITE_TCL, work / "write.log", {"IDLE_ODB": str(database), "IDLE_NETLIST": str(netlist)})

    # cell models
    # The kit's own Verilog models make a gate-level Verilator build several
    # times larger, so the standard cells are modelled from their Liberty
    # functions. The clock gate has none there and has its own model.
    cells = work / "cells.v"
    library = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; write_verilog -noattr {cells}"],
        work / "cells.log", 600)

    # bench on the netlist with SAIF tracing
    # Verilator 5.046 stops with an internal error in V3Localize when it
    # traces this bench, unless its gate optimization is off (-fno-gate).
    # The pads' inout pins on top-level inputs need -Wno-ASSIGNIN, and the
    # netlist's generated names start with an underscore.
    binary = work / "obj" / "idle_sim"
    models = [cells, pathlib.Path("scripts/idle_clock_gate.v"), kit / "sg13g2_io/verilog/sg13g2_io.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-fno-gate",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "-j", "2",
         "--top-module", "idle_power_window", "-Mdir", str(work / "obj"), "-o", "idle_sim",
         "scripts/idle_power_window.sv", "tb/muriqui_crx_tb.sv", str(netlist), *map(str, models)],
        work / "build.log", 5400)

    # both windows at once, one SAIF each
    # The traced gate-level run is slow (about 0.8 us of simulated time a
    # second on the placed netlist), so the sustained window gets hours.
    limits = {"search": 1800, "sustained": 18000}
    logs = {name: work / f"{name}.log" for name in limits}
    saifs = {name: work / f"{name}.saif" for name in logs}
    runs = {}
    for name in logs:
        with open(logs[name], "w") as stream:
            runs[name] = subprocess.Popen([str(binary), "+test=workload", f"+window={name}", f"+saif={saifs[name]}",
                                           f"+period_ns={PERIOD_NS}"], stdout=stream, stderr=subprocess.STDOUT)
    for name, process in runs.items():
        try:
            status = process.wait(timeout=limits[name])
        except subprocess.TimeoutExpired:
            for other in runs.values():
                other.kill()
            fail(f"cannot run, the {name} simulation timed out (log {logs[name]})")
        if status != 0:
            fail(f"cannot run, the {name} simulation exited with {status} (log {logs[name]})")

    # The search run stops at lock. The sustained run must pass the bench, and
    # its window must open where the bench's own figure says.
    text = logs["sustained"].read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"cannot run, the workload does not pass on the netlist (log {logs['sustained']})")
    figure = re.findall(r"^FIGURE sustained_start_ns (\d+)$", text, re.M)
    if len(figure) != 1:
        fail(f"cannot run, no FIGURE sustained_start_ns in {logs['sustained']}")
    windows = {name: window(logs[name].read_text(), logs[name]) for name in logs}
    if abs(windows["sustained"][0] - float(figure[0])) > 1.0:
        fail(f"cannot run, the sustained window opens at {windows['sustained'][0]:.0f} ns "
             f"and the bench's sustained_start_ns is {figure[0]}")

    # power of each window
    figures = {}
    for name in logs:
        start, stop = windows[name]
        if not saifs[name].exists():
            fail(f"cannot run, {saifs[name]} was not written")
        trim(saifs[name], start, stop)
        log = work / f"{name}_power.log"
        report = openroad(POWER_TCL, log, {"IDLE_ODB": str(database), "IDLE_SAIF": str(saifs[name]),
                                           "IDLE_SCOPE": SCOPE})
        cells, groups, annotated = standard_cell_mw(report, log)
        figures[name] = cells
        print(f"{name}: {start:.0f} to {stop:.0f} ns, standard cells {cells:.3f} mW "
              f"(total {groups['Total']:.3f}, macros {groups['Macro']:.3f}, pads {groups['Pad']:.3f}), "
              f"{annotated:.1f}% of pins annotated")
        if annotated < MIN_ANNOTATED_PCT:
            fail(f"cannot run, only {annotated:.1f}% of pins have activity from {saifs[name]}")

    # verdict
    if figures["sustained"] <= 0:
        fail("cannot run, no standard-cell power in the sustained window")
    ratio = 100.0 * figures["search"] / figures["sustained"]
    summary = f"idle {ratio:.1f}% of full load (limit {LIMIT_PCT:.0f}%), {source}"
    if ratio > LIMIT_PCT:
        fail(summary)
    print(f"IDLE POWER PASS: {summary}")


if __name__ == "__main__":
    main()
