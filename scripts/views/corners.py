#!/usr/bin/env python3
"""Modes, corners and their files for the hand-off views.

Reads the sign-off configuration (signoff/muriqui_crx.toml) and prints
one line a request, for the make fragment flow/views.mk:

  corners.py CONFIG corners          corner names, in the file's order
  corners.py CONFIG modes            mode names
  corners.py CONFIG role CORNER      slow, typical or fast
  corners.py CONFIG libs CORNER      the corner's Liberty files
  corners.py CONFIG sdc MODE         the mode's SDC files
  corners.py CONFIG gds              the final GDS that sign-off reads
  corners.py CONFIG macros           the macros' names
  corners.py CONFIG scales ROLE=SCALE...
                                     "corner scale" lines, typical first

The Liberty files of a corner are the kit's standard cells of the corner's
name, each macro's view at the corner's voltage and process (the SRAMs are
characterised at -55 C for the fast corner) and the corner's extra_lib (the
pads). A file that is missing, or a macro with no view or two, is an error.
"""

import glob
import os
import sys
import tomllib


def kit_libs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("corners.py: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref")


def expand(path):
    root = os.environ.get("PDK_ROOT", "")
    return path.replace("$PDK_ROOT", root)


def load(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    return data


def find_corner(data, name):
    for corner in data.get("corner", []):
        if corner["name"] == name:
            return corner
    sys.exit(f"corners.py: no corner {name}")


def corner_libs(data, name):
    corner = find_corner(data, name)
    process, voltage = name.split("_")[0:2]
    kit = kit_libs()
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{name}.lib")]
    for macro in data.get("macro", []):
        pattern = os.path.join(kit, "sg13g2_sram", "lib", f"{macro['name']}_{process}_{voltage}_*.lib")
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            sys.exit(f"corners.py: {len(found)} views of {macro['name']} match {pattern}")
        files.append(found[0])
    files += [expand(path) for path in corner.get("extra_lib", [])]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"corners.py: missing Liberty file {path}")
    return files


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    data = load(sys.argv[1])
    request = sys.argv[2]
    argument = sys.argv[3] if len(sys.argv) > 3 else None
    if request == "corners":
        lines = [corner["name"] for corner in data.get("corner", [])]
    elif request == "modes":
        lines = [mode["name"] for mode in data.get("mode", [])]
    elif request == "role":
        lines = [find_corner(data, argument)["role"]]
    elif request == "libs":
        lines = corner_libs(data, argument)
    elif request == "sdc":
        modes = [mode for mode in data.get("mode", []) if mode["name"] == argument]
        if len(modes) != 1:
            sys.exit(f"corners.py: no mode {argument}")
        lines = modes[0]["sdc"]
    elif request == "gds":
        lines = [data["files"]["gds"]]
    elif request == "macros":
        lines = [macro["name"] for macro in data.get("macro", [])]
    elif request == "scales":
        scales = dict(item.split("=") for item in sys.argv[3:])
        ordered = sorted(data.get("corner", []), key=lambda corner: corner["role"] != "typical")
        lines = []
        for corner in ordered:
            if corner["role"] not in scales:
                sys.exit(f"corners.py: no scale for role {corner['role']}")
            lines.append(f"{corner['name']} {float(scales[corner['role']])}")
    else:
        sys.exit(f"corners.py: unknown request {request}")
    if not lines:
        sys.exit(f"corners.py: nothing found for {request}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
