#!/usr/bin/env python3
"""Worst paths per mode, corner and check from a sign-off run's timing reports."""
import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        if match := START.match(line):
            start, end = match.group(1), None
        elif match := END.match(line):
            end = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                sys.exit(f"worst_paths: FAIL {report}: a slack line without its start or end point")
            found.append((float(match.group(1)), start, end))
            start = end = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the run's timing folder (MODE/CORNER/setup.rpt and hold.rpt)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    root = Path(args.timing)
    order = {"slow": 0, "typ": 1, "fast": 2}
    corners = sorted((p for p in root.glob("*/*") if p.is_dir()),
                     key=lambda p: (p.parent.name, order.get(p.name.split("_")[0], 9), p.name))
    if not corners:
        sys.exit(f"worst_paths: FAIL no MODE/CORNER folder under {root}")
    print(f"Worst {args.count} paths per mode, corner and check, sign-off timing of run {args.run} "
          f"(slack in ns; written by scripts/worst_paths.py from MODE/CORNER/setup.rpt and hold.rpt)")
    print()
    for corner in corners:
        for check in ("setup", "hold"):
            report = corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths: FAIL {report} is missing")
            found = sorted(paths(report))
            if not found:
                sys.exit(f"worst_paths: FAIL {report} holds no path")
            for slack, start, end in found[:args.count]:
                print(f"{corner.parent.name:5} {corner.name:16} {check:6} {slack:9.3f}  {start}  ->  {end}")


if __name__ == "__main__":
    main()
