#!/usr/bin/env python3
"""Idle power: standard-cell power in carrier search over the sustained workload."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
RESULTS = "build/flow/results/ihp-sg13g2/muriqui_crx/base"
SIGNOFF = "build/signoff/full"
PERIOD_NS = 7.142
WINDOW_US = 20.0
# default burst timing, SEARCH_ON 0x0020 and SEARCH_OFF 0x00A0, in units of 64 symbol times of 28 cycles
SEARCH_ON_US = 32 * 64 * 28 * PERIOD_NS / 1000.0
SEARCH_OFF_US = 160 * 64 * 28 * PERIOD_NS / 1000.0
WINDOWS = ("start", "burst", "pause")
SCOPE = "idle_power_window/dut"

# Typical corner, SDC loads and drivers, and signoff's parasitics, as for its own power figure.
# The standard cells' Liberty is the kit's, the one that signoff reads for its
# full-load figure, so that both sides of the ratio use one library.
POWER_TCL = """
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $::env(IDLE_ODB)
read_sdc constraints/func.sdc
if {$::env(IDLE_SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(IDLE_SPEF)
}
set_propagated_clock [all_clocks]
read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_SAIF)
report_activity_annotation
report_power -digits 6
"""

# Burst power by instance, and each clock cell's and register's place in
# the tree of clk: the trunk, or the branch of the first gate below it and
# of the nearest gate above it.
BREAKDOWN_TCL = POWER_TCL.replace("report_activity_annotation\nreport_power -digits 6\n", "") + r"""
proc plain {name} { return [string map [list \\ {}] $name] }
set block [ord::get_db_block]
set labels [dict create]
set queue [list [list [[[$block findInst u_pad_clk] findITerm p2c] getNet] trunk trunk]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net branch nearest
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[dict exists $labels $name]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      dict set labels $name [list clock $branch $nearest]
      set gate [string map {u_core. {} .u_cell {}} $name]
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$branch eq "trunk" ? $gate : $branch}] $gate]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set out [$inst findITerm X]
      if {$out eq "NULL"} { set out [$inst findITerm Y] }
      dict set labels $name [list clock $branch $nearest]
      if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $branch $nearest] }
    } else {
      dict set labels $name [list sink $branch $nearest]
    }
  }
}
set out [open $::env(IDLE_BREAKDOWN) w]
foreach inst [get_cells *] {
  set name [plain [get_full_name $inst]]
  set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : {logic - -}}]
  puts $out [join [list $name [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] {*}$label] \t]
}
close $out
"""

EXTRACT_TCL = """
read_db $::env(IDLE_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(IDLE_SPEF)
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


def sustained_power(report_path, odb):
    """Standard-cell power of signoff's sustained window from its report.json."""
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot run, {report_path} unreadable: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"cannot run, {report_path} has no power check")
    if power.get("status") != "pass":
        fail(f"cannot run, signoff's power check did not pass ({power.get('status')}) in {report_path}")
    figures = report.get("figures", {})
    values = {}
    for key in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            fail(f"cannot run, {report_path} has no figure {key}")
        values[key] = float(value)

    # The figure must come from the database that is simulated here.
    recorded = report.get("inputs", {}).get(str(odb))
    if recorded is not None and recorded != hashlib.sha256(odb.read_bytes()).hexdigest():
        fail(f"cannot run, {report_path} was made from another {odb}")
    if recorded is None and report_path.stat().st_mtime < odb.stat().st_mtime:
        fail(f"cannot run, {report_path} is older than {odb}")
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    return cells, values, power.get("status")


def trim(saif, start_ns, stop_ns):
    """Give the SAIF the window's own duration."""
    # Verilator counts toggles and T1 from $dumpvars on, but gives DURATION
    # and T0 from time zero, which would dilute every activity by the time
    # before the window. DURATION becomes the window and T0 the rest of it.
    # It also counts one toggle on every net that is high when the dump
    # starts, which is dropped where the net stays high all through.
    text = saif.read_text()
    unit = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not unit or not re.search(r"\(DURATION \d+\)", text):
        fail(f"cannot run, {saif} has no timescale or duration")
    scale = 1000.0 if unit.group(1) == "ps" else 1.0
    duration = round((stop_ns - start_ns) * scale)
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)

    def rest(match):
        high, z_time, x_time = int(match.group(2)), int(match.group(3)), int(match.group(4))
        toggles = int(match.group(6))
        low = duration - high - z_time - x_time
        if low < 0:
            fail(f"cannot run, {saif} has a net high for longer than the window")
        if low == 0 and z_time == 0 and x_time == 0 and toggles == 1:
            toggles = 0
        return f"(T0 {low}) (T1 {high}) (TZ {z_time}) (TX {x_time}) (TB {match.group(5)}) (TC {toggles})"

    pattern = r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)"
    text, count = re.subn(pattern, rest, text)
    if count == 0:
        fail(f"cannot run, {saif} has no net times")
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


def print_breakdown(path):
    """Burst power by part of the clock tree of clk and by unit."""
    if not path.exists():
        fail(f"cannot run, {path} was not written")
    parts = {}
    units = {}
    nearest_parts = {}
    total = 0.0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot run, unparsed line {number} of {path}: {line}")
        name, master, power, kind, branch, nearest = fields
        try:
            watts = float(power)
        except ValueError:
            fail(f"cannot run, unparsed power on line {number} of {path}: {line}")
        if master.startswith("sg13g2_IOPad") or master.startswith("RM_IHPSG13"):
            continue
        total += watts
        if kind == "clock":
            key = "clock tree: trunk" if branch == "trunk" else f"clock tree: branch of {branch}"
        elif kind == "sink":
            key = "registers: " + ("trunk" if branch == "trunk" else f"branch of {branch}")
        else:
            key = "logic and other clocks"
        parts[key] = parts.get(key, 0.0) + watts
        if kind == "clock":
            nearest_parts[nearest] = nearest_parts.get(nearest, 0.0) + watts
        if kind != "logic":
            unit = ".".join(name.split(".")[:2]) if name.startswith("u_core.") else "clock tree cells"
            if kind == "clock":
                unit = "clock tree cells"
            units[unit] = units.get(unit, 0.0) + watts
    if total <= 0:
        fail(f"cannot run, no standard-cell power in {path}")
    print(f"burst breakdown: {1e3 * total:.3f} mW of standard cells")
    for key, watts in sorted(parts.items(), key=lambda item: -item[1]):
        if watts * 1e3 >= 0.05:
            print(f"  {key:60s} {1e3 * watts:7.3f} mW")
    print("burst clock cells by the nearest gate above them:")
    for key, watts in sorted(nearest_parts.items(), key=lambda item: -item[1])[:12]:
        print(f"  {key:60s} {1e3 * watts:7.3f} mW")
    print("burst registers and clock cells by unit (combinational cells carry no unit name after synthesis):")
    for key, watts in sorted(units.items(), key=lambda item: -item[1]):
        if watts * 1e3 >= 0.05:
            print(f"  {key:60s} {1e3 * watts:7.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", type=pathlib.Path)
    parser.add_argument("--report", default=f"{SIGNOFF}/report.json", type=pathlib.Path)
    parser.add_argument("--spef", type=pathlib.Path,
                        help="extracted parasitics at the typical corner (default: signoff's own)")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics and no signoff figure; prints the search power only")
    parser.add_argument("--work", default="build/scr/idle", type=pathlib.Path)
    arguments = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    for path in (arguments.odb, kit):
        if not path.exists():
            fail(f"cannot run, {path} not found")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # denominator and parasitics from signoff's run
    # Without signoff's SPEF the database is extracted with the kit's rules,
    # as signoff extracts it.
    spef = ""
    if not arguments.estimate:
        if not arguments.report.exists():
            fail(f"cannot run, {arguments.report} not found")
        sustained, figures, status = sustained_power(arguments.report, arguments.odb)
        print(f"sustained: standard cells {sustained:.3f} mW (power_mw {figures['power_mw']:.3f}, "
              f"macros {figures['macro_power_mw']:.3f}, pads {figures['pad_power_mw']:.3f}, "
              f"power check {status}) from {arguments.report}")
        if sustained <= 0:
            fail("cannot run, no standard-cell power in the sustained window")
        spef_path = arguments.spef or next(iter(sorted(arguments.report.parent.glob("**/*typ*.spef"))), None)
        if arguments.spef and not arguments.spef.exists():
            fail(f"cannot run, {arguments.spef} not found")
        if spef_path is None:
            print(f"note: no typical-corner SPEF beside {arguments.report}, the database is extracted here")
        else:
            spef = str(spef_path)
            print(f"parasitics: {spef}")

    # build
    # The database is copied first, so that the netlist and the power run
    # read the same one even if the flow writes it again meanwhile.
    database = work / "design.odb"
    shutil.copyfile(arguments.odb, database)
    build = work / "build"
    run(["scripts/gate_build.sh", str(build), "idle_power_window", str(database), "scripts/idle_power_window.sv"],
        work / "build.log", 4200, {"TRACE": "saif"})
    binary = build / "obj" / "sim"
    if not arguments.estimate and not spef:
        spef = str(work / "extracted.spef")
        script = work / "extract.tcl"
        script.write_text(EXTRACT_TCL)
        run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)], work / "extract.log", 1800,
            {"IDLE_ODB": str(database), "IDLE_SPEF": spef})
        if not pathlib.Path(spef).exists():
            fail(f"cannot run, no SPEF from the extraction (log {work / 'extract.log'})")

    # three windows side by side, one SAIF each
    logs = {name: work / f"{name}.log" for name in WINDOWS}
    saifs = {name: work / f"{name}.saif" for name in WINDOWS}
    runs = {}
    for name in WINDOWS:
        with open(logs[name], "w") as stream:
            runs[name] = subprocess.Popen([str(binary), f"+window={name}", f"+saif={saifs[name]}",
                                           f"+window_us={WINDOW_US}", f"+period_ns={PERIOD_NS}"],
                                          stdout=stream, stderr=subprocess.STDOUT)
    for name, process in runs.items():
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            for other in runs.values():
                other.kill()
            fail(f"cannot run, the {name} simulation timed out (log {logs[name]})")
        if status != 0:
            fail(f"cannot run, the {name} simulation exited with {status} (log {logs[name]})")

    # power of each window
    search = {}
    for name in WINDOWS:
        text = logs[name].read_text()
        if re.search(r"^IDLE LOCKED", text, re.M):
            fail(f"the receiver locked on noise in the {name} run (log {logs[name]})")
        found = re.findall(rf"^IDLE WINDOW {name} ([0-9.]+) ([0-9.]+) release ([0-9.]+) lock 0$", text, re.M)
        if len(found) != 1:
            fail(f"cannot run, no activity window in {logs[name]}")
        start, stop, release = (float(value) for value in found[0])
        if not saifs[name].exists():
            fail(f"cannot run, {saifs[name]} was not written")
        trim(saifs[name], start, stop)
        log = work / f"{name}_power.log"
        script = work / "power.tcl"
        script.write_text(POWER_TCL)
        report = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], log, 1800,
                     {"IDLE_ODB": str(database), "IDLE_SAIF": str(saifs[name]), "IDLE_SCOPE": SCOPE,
                      "IDLE_SPEF": spef})
        cells, groups, annotated = standard_cell_mw(report, log)
        search[name] = cells
        print(f"{name}: {(start - release) / 1000:.1f} to {(stop - release) / 1000:.1f} us after reset, "
              f"standard cells {cells:.3f} mW (total {groups['Total']:.3f}, clock {groups['Clock']:.3f}, "
              f"macros {groups['Macro']:.3f}, pads {groups['Pad']:.3f}), {annotated:.1f}% of pins annotated")
        if annotated < MIN_ANNOTATED_PCT:
            fail(f"cannot run, only {annotated:.1f}% of pins have activity from {saifs[name]}")

    # where the burst's power goes
    breakdown = work / "burst_breakdown.tsv"
    script = work / "breakdown.tcl"
    script.write_text(BREAKDOWN_TCL)
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / "breakdown.log", 1800,
        {"IDLE_ODB": str(database), "IDLE_SAIF": str(saifs["burst"]), "IDLE_SCOPE": SCOPE,
         "IDLE_SPEF": spef, "IDLE_BREAKDOWN": str(breakdown)})
    print_breakdown(breakdown)

    # duty
    # A burst is its start window and steady burst power for the rest of it.
    period = SEARCH_ON_US + SEARCH_OFF_US
    idle = (search["start"] * WINDOW_US + search["burst"] * (SEARCH_ON_US - WINDOW_US)
            + search["pause"] * SEARCH_OFF_US) / period
    by_duty = (search["burst"] * SEARCH_ON_US + search["pause"] * SEARCH_OFF_US) / period
    print(f"search: {idle:.3f} mW over a burst period of {period:.1f} us "
          f"({by_duty:.3f} mW from the burst and pause windows alone)")

    if arguments.estimate:
        print(f"IDLE POWER ESTIMATE: search {idle:.3f} mW, placement parasitics, no sustained figure "
              f"({arguments.odb}); not a sign-off result")
        sys.exit(3)
    ratio = 100.0 * idle / sustained
    summary = f"idle {ratio:.1f}% of full load (limit {LIMIT_PCT:.0f}%), {idle:.3f} of {sustained:.3f} mW ({arguments.odb})"
    if ratio > LIMIT_PCT:
        fail(summary)
    print(f"IDLE POWER PASS: {summary}")


if __name__ == "__main__":
    main()
