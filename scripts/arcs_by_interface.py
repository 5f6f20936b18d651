#!/usr/bin/env python3
"""Moved Liberty arcs by interface."""
import argparse
import re
import sys
from collections import defaultdict

MOVED = re.compile(r"^liberty arcs: moved (\S+) <- (\S+) (\S+) \S+: ([+-][\d.]+) ps")
TREE = re.compile(r"^liberty arcs: moved (\S+) (min|max)_clock_tree_path/\S+ \S+: ([+-][\d.]+) ps")
SUMMARY = re.compile(r"^liberty arcs: \d+ arcs in both, .* (\d+) moved by more than")


def interface(pin):
    if pin.startswith("scan"):
        return "scan"
    if pin in ("host_rst_n", "noc_rst_n", "presetn"):
        return "resets"
    return pin.split("_")[0]


def kind(arc):
    if arc.startswith("setup") or arc.startswith("recovery"):
        return "setup"
    if arc.startswith("hold") or arc.startswith("removal"):
        return "hold"
    return "clock to output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="arcs_CORNER.txt of a view folder")
    args = parser.parse_args()
    moves = defaultdict(list)
    summary = None
    with open(args.arcs) as handle:
        for line in handle:
            if match := MOVED.match(line):
                pin, _, arc, delta = match.groups()
                moves[(interface(pin), kind(arc))].append(float(delta))
            elif match := TREE.match(line):
                clock, bound, delta = match.groups()
                moves[(clock, f"{bound} insertion delay")].append(float(delta))
            elif match := SUMMARY.match(line):
                summary = int(match.group(1))
    if summary is None or not moves:
        sys.exit(f"arcs by interface: {args.arcs} has no comparison summary or no moved arc")
    counted = sum(len(values) for values in moves.values())
    if counted != summary:
        sys.exit(f"arcs by interface: {args.arcs} lists {counted} moved arcs, its summary {summary}")
    print(".. list-table::\n   :header-rows: 1\n\n   * - Interface\n     - Arc\n     - Moved arcs\n"
          "     - Least move (ps)\n     - Largest move (ps)")
    for (name, arc), values in sorted(moves.items()):
        print(f"   * - ``{name}``\n     - {arc}\n     - {len(values)}\n     - {min(values):+.0f}\n     - {max(values):+.0f}")
    print(f"arcs by interface: {counted} moved arcs in {len(moves)} groups", file=sys.stderr)


if __name__ == "__main__":
    main()
