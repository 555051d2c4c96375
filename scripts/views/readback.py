#!/usr/bin/env python3
"""Read back each hand-off view once with the tool that consumes it.

  readback.py --dir build/views --config signoff/muriqui_crx.toml [--only KIND,...]

Kinds, in order: gds (KLayout), lef (OpenROAD read_lef), liberty (OpenSTA
read_liberty, and one timing arc of a port through the model), netlist
(OpenSTA link of the plain netlist, with each corner's SPEF read on it;
yosys link of the netlist with supply pins), spef (the same sessions, and
the corners' capacitance totals against their scale), sdc (OpenSTA, each
mode's SDC on the plain netlist).

Each result is one line of DIR/readback.txt: tool, file, what it showed.
A read that fails, a missing file, an unexpected warning or an output that
cannot be parsed fails the kind; the script then exits with status 1 after
all kinds have run. Tool logs go to DIR/readback/.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import corners  # noqa: E402

TOP = "muriqui_crx"

# Warnings that the consumer tools give on good views, with the reason.
KNOWN_WARNINGS = [
    (r"module bondpad_70x70 not found\. Creating black box",
     "the bond pad has no Liberty view; it is a black box"),
    (r"muriqui_crx\.\w+\.lib line \d+, timing group from output port",
     "bp_strobe's timing groups in the model are related to bp_strobe itself, the forwarded clock's "
     "output; OpenSTA drops them"),
    (r"u_macro/A_BIST_EN' is not a valid endpoint",
     "set_max_delay to the SRAMs' A_BIST_EN, which has no timing arc in their Liberty (constraints/ports.sdc)"),
]


class Failure(Exception):
    pass


def run(command, log, environment=None, marker=None):
    """Runs a tool, keeps its log, returns its output; a failure raises."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900,
                                env=dict(os.environ, **(environment or {})))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{command[0]}: {error}")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if result.returncode != 0:
        raise Failure(f"{command[0]} exit {result.returncode}, see {log}: "
                      + " ".join(output.strip().splitlines()[-2:]))
    if marker and marker not in output:
        raise Failure(f"{command[0]} did not finish, see {log}")
    if re.search(r"^(\[ERROR|Error)", output, re.M):
        raise Failure(f"{command[0]} reported an error, see {log}")
    return output


def warnings_of(output, log):
    """Known warnings by reason; an unknown warning raises."""
    seen = {}
    for line in output.splitlines():
        if not re.match(r"^(\[WARNING|Warning)", line):
            continue
        for pattern, reason in KNOWN_WARNINGS:
            if re.search(pattern, line):
                seen[reason] = seen.get(reason, 0) + 1
                break
        else:
            raise Failure(f"unexpected warning, see {log}: {line.strip()}")
    return seen


def noted(seen):
    return "".join(f"; warned {count} times: {reason}" if count > 1 else f"; warned once: {reason}" for reason, count in seen.items())


def ports_of(netlist):
    """Bit-blasted ports of the top module, in declaration order."""
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(rf"module {TOP} \(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        raise Failure(f"no module {TOP} in {netlist}")
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                 module.group(1), re.M):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise Failure(f"no ports read from {netlist}")
    return ports


def sta_script(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\nputs \"SCRIPT FINISHED\"\n")
    return path


def check_gds(arguments, view, record):
    gds = view(f"{TOP}.gds")
    openings = os.path.join(arguments.logs, "openings.txt")
    output = run([arguments.python, os.path.join(HERE, "gds.py"), gds, arguments.lyp, TOP, openings],
                 os.path.join(arguments.logs, "gds.log"))
    summary = [line[5:] for line in output.splitlines() if line.startswith("gds: ")]
    if len(summary) != 2:
        raise Failure("gds.py printed no summary")
    top = summary[0].split(": ", 1)[1]
    record("KLayout", gds, f"{top}; {summary[1].split(',')[0]}")


def check_lef(arguments, view, record):
    lef = view(f"{TOP}.lef")
    ports = ports_of(view(f"{TOP}.pg.v"))
    output = run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "lef_check.tcl")],
                 os.path.join(arguments.logs, "lef.log"),
                 {"VIEWS_TECH_LEF": arguments.tech_lef, "VIEWS_LEF": lef, "VIEWS_TOP": TOP,
                  "VIEWS_PORTS": " ".join("{" + port + "}" for port in ports)})
    summary = [line for line in output.splitlines() if line.startswith("lef: ")]
    if len(summary) != 1:
        raise Failure("lef_check.tcl printed no summary")
    record("OpenROAD read_lef", lef, summary[0][5:])


def check_liberty(arguments, view, record):
    # one instance of the model, with the netlist's port declarations
    with open(view(f"{TOP}.v")) as handle:
        module = re.search(rf"module {TOP} \(.*?\);(.*?)endmodule", handle.read(), re.S)
    if not module:
        raise Failure(f"no module {TOP} in the netlist")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", module.group(1), re.M)
    names = [name for _direction, _range, name in declarations]
    wrapper = os.path.join(arguments.logs, "model_wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write("// Generated by scripts/views/readback.py: one instance of the timing model\n")
        handle.write(f"module model_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width}{name};\n")
        handle.write(f"  {TOP} u_chip ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    for corner in corners.load(arguments.config)["corner"]:
        name = corner["name"]
        lib = view(os.path.join("lib", f"{TOP}.{name}.lib"))
        log = os.path.join(arguments.logs, f"liberty.{name}.log")
        script = sta_script(os.path.join(arguments.logs, f"liberty.{name}.tcl"), [
            f"read_liberty {lib}",
            f"read_verilog {wrapper}",
            "link_design model_wrapper",
            "create_clock -name clk -period 7.142 [get_ports clk]",
            "set_output_delay -clock clk 0 [get_ports {bp_data[0]}]",
            "set_load 5.0 [get_ports {bp_data[0]}]",
            "report_checks -to [get_ports {bp_data[0]}] -format full -digits 3",
        ])
        output = run(["sta", "-no_splash", "-exit", script], log, marker="SCRIPT FINISHED")
        seen = warnings_of(output, log)
        arc = re.search(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+u_chip/bp_data\[0\] \(" + TOP + r"\)", output, re.M)
        if not arc:
            raise Failure(f"no arc to u_chip/bp_data[0] in the report, see {log}")
        record("OpenSTA read_liberty", lib,
               f"library {TOP}_{name}; arc clk to bp_data[0] of {float(arc.group(1)):.3f} ns at 5 pF{noted(seen)}")


def check_netlists_and_spef(arguments, view, record):
    config = corners.load(arguments.config)
    netlist = view(f"{TOP}.v")
    func_sdc = view(os.path.join("sdc", f"{TOP}.func.sdc"))
    totals = {}
    instances = None
    for corner in config["corner"]:
        name = corner["name"]
        spef = view(os.path.join("spef", f"{TOP}.{name}.spef"))
        log = os.path.join(arguments.logs, f"spef.{name}.log")
        libs = corners.corner_libs(config, name)
        script = sta_script(os.path.join(arguments.logs, f"spef.{name}.tcl"), [
            *[f"read_liberty {lib}" for lib in libs],
            f"read_verilog {netlist}",
            f"link_design {TOP}",
            "puts \"instances [llength [get_cells *]] ports [llength [get_ports *]]\"",
            f"read_spef {spef}",
            "report_parasitic_annotation",
            f"read_sdc {func_sdc}",
            "set_operating_conditions -analysis_type on_chip_variation",
            "report_worst_slack -max -digits 3",
            "report_worst_slack -min -digits 3",
        ])
        output = run(["sta", "-no_splash", "-exit", script], log, marker="SCRIPT FINISHED")
        seen = warnings_of(output, log)
        counts = re.search(r"^instances (\d+) ports (\d+)", output, re.M)
        annotation = re.search(r"Found (\d+) unannotated drivers", output)
        partial = re.search(r"Found (\d+) partially unannotated drivers", output)
        setup = re.search(r"worst slack max ([-0-9.]+)", output)
        hold = re.search(r"worst slack min ([-0-9.]+)", output)
        if not (counts and annotation and partial and setup and hold):
            raise Failure(f"cannot read the report, see {log}")
        if int(partial.group(1)):
            raise Failure(f"{partial.group(1)} partially annotated drivers, see {log}")
        if instances is None:
            instances = int(counts.group(1))
            linked = {reason: count for reason, count in seen.items() if "bond pad" in reason}
            record("OpenSTA link_design", netlist, f"{instances} instances, {counts.group(2)} ports{noted(linked)}")
        record("OpenSTA read_spef", spef,
               f"on the netlist at {name}: {annotation.group(1)} drivers unannotated (nets without wires); "
               f"func worst setup slack {setup.group(1)} ns, hold {hold.group(1)} ns")
        total = 0.0
        with open(spef) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
        totals[name] = (corner["role"], total)
    typical = [total for role, total in totals.values() if role == "typical"]
    if len(typical) != 1 or typical[0] <= 0:
        raise Failure("no typical SPEF total")
    scales = dict(arguments.scales)
    ratios = []
    for name, (role, total) in totals.items():
        ratio = total / typical[0]
        if abs(ratio - float(scales[name])) > 1e-3:
            raise Failure(f"{name}: total capacitance {ratio:.4f} of the typical, expected {scales[name]}")
        ratios.append(f"{name} {ratio:.3f}")
    record("readback.py", "spef/*.spef", "total capacitance against the typical corner: " + ", ".join(ratios))

    # netlist with supply pins, linked by yosys against black boxes of the cells' LEF
    pg = view(f"{TOP}.pg.v")
    stubs = os.path.join(arguments.logs, "lef_stubs.v")
    run([sys.executable, os.path.join(HERE, "lef_stubs.py"), stubs, *arguments.cell_lefs],
        os.path.join(arguments.logs, "lef_stubs.log"))
    statistics = os.path.join(arguments.logs, "pg_stat.txt")
    log = os.path.join(arguments.logs, "yosys_pg.log")
    run(["yosys", "-q", "-p", f"read_verilog {stubs}; read_verilog {pg}; hierarchy -check -top {TOP}; "
         f"tee -q -o {statistics} stat"], log)
    with open(statistics) as handle:
        cells = re.search(r"^\s*(\d+)\s+cells\s*$", handle.read(), re.M)
    if not cells:
        raise Failure(f"cannot read the cell count in {statistics}")
    # The decap cells, which have only supply pins, are in this netlist alone.
    with open(pg) as handle:
        decaps = len(re.findall(r"^\s*sg13g2_decap_\d+\s", handle.read(), re.M))
    if int(cells.group(1)) != instances + decaps:
        raise Failure(f"{pg}: {cells.group(1)} cells against {instances} in {netlist} and {decaps} decap cells")
    record("yosys hierarchy -check", pg,
           f"{cells.group(1)} cells, those of the plain netlist and {decaps} decap cells, "
           f"every supply pin a port of its cell's LEF")


def check_sdc(arguments, view, record):
    config = corners.load(arguments.config)
    typical = [corner["name"] for corner in config["corner"] if corner["role"] == "typical"][0]
    libs = corners.corner_libs(config, typical)
    netlist = view(f"{TOP}.v")
    for mode in config["mode"]:
        name = mode["name"]
        sdc = view(os.path.join("sdc", f"{TOP}.{name}.sdc"))
        log = os.path.join(arguments.logs, f"sdc.{name}.log")
        script = sta_script(os.path.join(arguments.logs, f"sdc.{name}.tcl"), [
            *[f"read_liberty {lib}" for lib in libs],
            f"read_verilog {netlist}",
            f"link_design {TOP}",
            f"read_sdc {sdc}",
            "puts \"clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]\"",
            "check_setup -verbose",
        ])
        output = run(["sta", "-no_splash", "-exit", script], log, marker="SCRIPT FINISHED")
        seen = warnings_of(output, log)
        clocks = re.search(r"^clocks (.*)$", output, re.M)
        if not clocks:
            raise Failure(f"cannot read the clocks, see {log}")
        record("OpenSTA read_sdc", sdc, f"on the netlist: clocks {clocks.group(1)}{noted(seen)}")


KINDS = {"gds": check_gds, "lef": check_lef, "liberty": check_liberty, "netlist": check_netlists_and_spef,
         "sdc": check_sdc}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--only", default=",".join(KINDS))
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--scale", nargs=2, action="append", dest="scales", required=True, metavar=("CORNER", "SCALE"))
    arguments = parser.parse_args()
    arguments.logs = os.path.join(arguments.dir, "readback")
    os.makedirs(arguments.logs, exist_ok=True)

    def view(relative):
        path = os.path.join(arguments.dir, relative)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"missing view {path}")
        return path

    lines = []
    failed = []

    def record(tool, path, shown):
        lines.append(f"{tool} | {os.path.relpath(path, arguments.dir) if os.path.isabs(path) or path.startswith(arguments.dir) else path} | {shown}")
        print(lines[-1])

    for kind in arguments.only.split(","):
        if kind not in KINDS:
            sys.exit(f"readback.py: unknown kind {kind}")
        try:
            KINDS[kind](arguments, view, record)
        except Failure as failure:
            failed.append(kind)
            lines.append(f"FAIL {kind} | {failure}")
            print(lines[-1])
    with open(os.path.join(arguments.dir, "readback.txt"), "w") as handle:
        handle.write(f"# Generated by scripts/views/readback.py: tool | file | what it showed ({arguments.only})\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"# {'FAILED: ' + ', '.join(failed) if failed else 'all read back'}\n")
    if failed:
        print(f"readback.py: FAILED: {', '.join(failed)}")
        sys.exit(1)
    print("readback.py: every view read back")


if __name__ == "__main__":
    main()
