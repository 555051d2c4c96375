#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run."""

import pathlib
import re
import sys


def worst_path(report):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            sys.exit(f"worst_paths: cannot read a path of {report}")
        paths.append((float(slack.group(1)), start.group(1), end.group(1)))
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    return min(paths)


def main():
    timing = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/timing")
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no timing reports in {timing}")
    print(f"# Worst path of each mode and corner, from {timing} (scripts/worst_paths.py)")
    print("check\tmode\tcorner\tslack_ns\tstartpoint\tendpoint")
    for report in reports:
        slack, start, end = worst_path(report)
        corner, mode = report.parent.name, report.parent.parent.name
        print(f"{report.stem}\t{mode}\t{corner}\t{slack:.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
