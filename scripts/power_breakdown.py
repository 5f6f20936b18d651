#!/usr/bin/env python3
"""Power breakdown by kind, unit and clock tree."""
import argparse
import json
import math
import re
import signal
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["clock", "instance", "cell", "kind", "level", "driver", "sinks", "fanout", "wire_um", "wire_from",
                "cap_ff", "wire_cap_ff", "units"]
TREE_KINDS = {
    "tree buffer": "clock-tree buffers and inverters",
    "delay cell": "clock-tree delay cells",
    "dummy load": "dummy loads",
    "clock gate": "clock gates",
}
KINDS = list(TREE_KINDS.values()) + ["registers (flops and latches)", "combinational cells", "SRAM macros",
                                     "other (ties, fill, taps, antenna)"]
CELL_CLASSES = [
    (re.compile(r"^RM_IHPSG13_"), "SRAM macros"),
    (re.compile(r"^sg13g2_(sdf|df|dl[hl])"), "registers (flops and latches)"),
    (re.compile(r"^sg13g2_(tiehi|tielo|fill_|decap_|antenna|tap)"), "other (ties, fill, taps, antenna)"),
    (re.compile(r"^sg13g2_"), "combinational cells"),
]
# Names that the tree builder and flow/post_cts.tcl give to clock-network cells
TREE_NAMES = re.compile(r"^(clkbuf_|clkload\d|delaybuf_\d|cbn_(gate|read|port)_skew_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
TOLERANCE_MW = 0.01
COMPONENTS = ["internal", "switching", "leakage", "total"]


def fail(message):
    print(f"power breakdown: FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in columns if name not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {name: header.index(name) for name in columns}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}: {line[:120]}")
        yield number, {name: fields[position] for name, position in index.items()}


def number(path, line, text, kind=float):
    try:
        value = kind(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")
    if kind is float and not math.isfinite(value):
        fail(f"{path} line {line}: '{text}' is not a finite number")
    return value


def read_instances(path):
    instances = {}
    for line, row in read_table(path, INSTANCE_COLUMNS):
        name = row["instance"]
        if not name or not row["cell"]:
            fail(f"{path} line {line} has an empty instance or cell")
        if name in instances:
            fail(f"{path} line {line} lists {name} twice")
        parts = {key: number(path, line, row[f"{key}_w"]) * 1e3 for key in COMPONENTS}
        parts_sum = math.fsum(parts[key] for key in COMPONENTS[:3])
        if abs(parts_sum - parts["total"]) > 1e-6 + 1e-6 * abs(parts["total"]):
            fail(f"{path} line {line}: {name} total {parts['total']:.6f} mW is not the sum of its parts "
                 f"{parts_sum:.6f} mW")
        instances[name] = {"cell": row["cell"], **parts}
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_tree(path):
    tree = {}
    for line, row in read_table(path, TREE_COLUMNS):
        name = row["instance"]
        if name in tree:
            fail(f"{path} line {line} lists {name} twice")
        if row["kind"] not in TREE_KINDS:
            fail(f"{path} line {line}: unknown kind '{row['kind']}'")
        if row["wire_from"] not in ("routed", "hpwl", "none"):
            fail(f"{path} line {line}: unknown wire source '{row['wire_from']}'")
        units = {}
        if row["units"] != "-":
            for item in row["units"].split(";"):
                unit, _, count = item.rpartition("=")
                if not unit:
                    fail(f"{path} line {line}: unit entry '{item}' is not UNIT=COUNT")
                units[unit] = number(path, line, count, int)
        tree[name] = {
            "clock": row["clock"],
            "cell": row["cell"],
            "kind": row["kind"],
            "level": number(path, line, row["level"], int),
            "driver": row["driver"],
            "sinks": number(path, line, row["sinks"], int),
            "wire_um": number(path, line, row["wire_um"]),
            "units": units,
        }
    if not tree:
        fail(f"{path} lists no clock-network cell")
    return tree


def unit_of_name(name):
    head, slash, _ = name.partition("/")
    return head if slash else "top"


def tree_unit(name, tree, memo):
    """Unit of a clock-network cell: the unit with the most sinks below it, else its driver's."""
    if name in memo:
        return memo[name]
    entry = tree[name]
    if entry["units"]:
        unit = sorted(entry["units"].items(), key=lambda item: (-item[1], item[0]))[0][0]
    elif entry["driver"] in tree:
        unit = tree_unit(entry["driver"], tree, memo)
    else:
        unit = "top"
    memo[name] = unit
    return unit


def shared(name, tree):
    entry = tree[name]
    while not entry["units"] and entry["driver"] in tree:
        entry = tree[entry["driver"]]
    return len(entry["units"]) > 1


def classify(instances, tree):
    for name, entry in tree.items():
        if name not in instances:
            fail(f"clock-network cell {name} is not in the instance table: the two files are of different databases")
        if instances[name]["cell"] != entry["cell"]:
            fail(f"{name} is a {instances[name]['cell']} in the instance table and a {entry['cell']} in the tree table")
    memo = {}
    rows = []
    for name, power in instances.items():
        cell = power["cell"]
        if name in tree:
            entry = tree[name]
            kind = TREE_KINDS[entry["kind"]]
            unit = tree_unit(name, tree, memo)
            rows.append({"name": name, "kind": kind, "unit": unit, "shared": shared(name, tree), **power})
            continue
        if CLOCK_GATE.match(cell) or TREE_NAMES.match(name):
            fail(f"instance {name} ({cell}) is not in the clock tree table")
        kind = next((label for pattern, label in CELL_CLASSES if pattern.match(cell)), None)
        if kind is None:
            fail(f"instance {name}: cell {cell} has no kind")
        rows.append({"name": name, "kind": kind, "unit": unit_of_name(name), "shared": False, **power})
    return rows


def sums(rows):
    return {key: math.fsum(row[key] for row in rows) for key in COMPONENTS}


def check_total(label, parts, grand):
    if abs(parts - grand) > TOLERANCE_MW:
        fail(f"{label} add up to {parts:.4f} mW, the instances to {grand:.4f} mW")


def rst_table(title, header, body, footer=None, text_columns=1):
    cells = [header] + body + ([footer] if footer else [])
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    text = [title, "-" * len(title), "", rule, line(header), rule]
    text += [line(row) for row in body]
    if footer:
        text += [rule, line(footer)]
    text += [rule, ""]
    return "\n".join(text)


def mw(value):
    return f"{value + 0.0:.3f}" if abs(value) >= 0.0005 else "0.000"


def by_kind(rows, grand):
    groups = defaultdict(list)
    for row in rows:
        groups[row["kind"]].append(row)
    table = []
    for kind in KINDS:
        part = sums(groups[kind])
        table.append({"kind": kind, "count": len(groups[kind]), **part,
                      "share_pct": 100.0 * part["total"] / grand["total"] if grand["total"] else 0.0})
    for key in COMPONENTS:
        check_total(f"kind rows' {key} power", math.fsum(row[key] for row in table), grand[key])
    return table


def by_unit(rows, grand):
    groups = defaultdict(list)
    for row in rows:
        groups[row["unit"]].append(row)
    clock_kinds = set(TREE_KINDS.values())
    table = []
    for unit in sorted(groups, key=lambda name: -sums(groups[name])["total"]):
        members = groups[unit]
        clock = [row for row in members if row["kind"] in clock_kinds]
        table.append({
            "unit": unit,
            "count": len(members),
            "clock_mw": math.fsum(row["total"] for row in clock),
            "shared_clock_mw": math.fsum(row["total"] for row in clock if row["shared"]),
            "registers_mw": math.fsum(row["total"] for row in members if row["kind"] == KINDS[4]),
            "combinational_mw": math.fsum(row["total"] for row in members if row["kind"] == KINDS[5]),
            "macros_mw": math.fsum(row["total"] for row in members if row["kind"] == KINDS[6]),
            "other_mw": math.fsum(row["total"] for row in members if row["kind"] == KINDS[7]),
            "total_mw": math.fsum(row["total"] for row in members),
        })
    check_total("unit rows", math.fsum(row["total_mw"] for row in table), grand["total"])
    for row in table:
        check_total(f"unit {row['unit']}'s parts",
                    math.fsum(row[key] for key in ("clock_mw", "registers_mw", "combinational_mw", "macros_mw",
                                                   "other_mw")), row["total_mw"])
    shared_rows = [row for row in rows if row["shared"]]
    return table, {"count": len(shared_rows), "total_mw": math.fsum(row["total"] for row in shared_rows)}


def by_tree(rows, tree, clock_total):
    groups = defaultdict(list)
    for row in rows:
        if row["name"] in tree:
            entry = tree[row["name"]]
            groups[(entry["clock"], entry["level"], entry["cell"])].append(row)
    table = []
    for clock, level, cell in sorted(groups):
        members = groups[(clock, level, cell)]
        table.append({"clock": clock, "level": level, "cell": cell, "count": len(members),
                      "total_mw": math.fsum(row["total"] for row in members),
                      "wire_um": math.fsum(tree[row["name"]]["wire_um"] for row in members)})
    check_total("tree rows", math.fsum(row["total_mw"] for row in table), clock_total)
    return table


def registers_by_unit(rows, register_total):
    groups = defaultdict(list)
    for row in rows:
        if row["kind"] == KINDS[4]:
            groups[row["unit"]].append(row)
    table = []
    for unit in sorted(groups, key=lambda name: -math.fsum(row["total"] for row in groups[name])):
        total = math.fsum(row["total"] for row in groups[unit])
        table.append({"unit": unit, "count": len(groups[unit]), "total_mw": total,
                      "uw_per_register": 1e3 * total / len(groups[unit])})
    check_total("register rows", math.fsum(row["total_mw"] for row in table), register_total)
    return table


def reported_total(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", report)
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return float(figures["power_mw"])


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="instances.tsv: instance, cell and power in W")
    parser.add_argument("tree", type=Path, help="clock_tree.tsv of scripts/clock_tree_table.tcl, same database")
    parser.add_argument("--report", type=Path, help="report.json whose power_mw the instances must add up to")
    parser.add_argument("--title", default="", help="name of the revision in the table titles")
    parser.add_argument("--json", type=Path, help="also write the tables here")
    args = parser.parse_args()

    print(f"power breakdown: reading {args.instances}", file=sys.stderr)
    instances = read_instances(args.instances)
    print(f"power breakdown: reading {args.tree}", file=sys.stderr)
    tree = read_tree(args.tree)
    rows = classify(instances, tree)
    grand = sums(rows)
    if args.report:
        reported = reported_total(args.report)
        if abs(reported - grand["total"]) > TOLERANCE_MW:
            fail(f"{args.report} gives power_mw {reported:.4f} mW, but the instances add up to {grand['total']:.4f} mW")

    kinds = by_kind(rows, grand)
    clock_total = math.fsum(row["total"] for row in kinds[:4])
    units, shared_clock = by_unit(rows, grand)
    trees = by_tree(rows, tree, clock_total)
    registers = registers_by_unit(rows, kinds[4]["total"])
    suffix = f", {args.title}" if args.title else ""

    body = [[row["kind"], row["count"], mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
             mw(row["total"]), f"{row['share_pct']:.1f}%"] for row in kinds]
    footer = ["total", len(rows), mw(grand["internal"]), mw(grand["switching"]), mw(grand["leakage"]),
              mw(grand["total"]), "100.0%"]
    print(rst_table(f"Power by kind{suffix}", ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW",
                                                "Total mW", "Share"], body, footer))

    body = [[row["unit"], row["count"], mw(row["clock_mw"]), mw(row["shared_clock_mw"]), mw(row["registers_mw"]),
             mw(row["combinational_mw"]), mw(row["macros_mw"]), mw(row["other_mw"]), mw(row["total_mw"]),
             f"{100.0 * row['total_mw'] / grand['total']:.1f}%"] for row in units]
    body.append(["shared (in the rows above)",
                 shared_clock["count"], mw(shared_clock["total_mw"]), "", "", "", "", "", "", ""])
    footer = ["total", len(rows), mw(clock_total), "", mw(kinds[4]["total"]), mw(kinds[5]["total"]),
              mw(kinds[6]["total"]), mw(kinds[7]["total"]), mw(grand["total"]), "100.0%"]
    print(rst_table(f"Power by unit{suffix}", ["Unit", "Cells", "Clock mW", "Of it shared mW", "Registers mW",
                                                "Logic mW", "SRAM mW", "Other mW", "Total mW", "Share"],
                    body, footer))

    body = [[row["clock"], row["level"], row["cell"], row["count"], mw(row["total_mw"]), f"{row['wire_um']:.0f}"]
            for row in trees]
    footer = ["total", "", "", sum(row["count"] for row in trees), mw(clock_total),
              f"{math.fsum(row['wire_um'] for row in trees):.0f}"]
    print(rst_table(f"Clock trees by clock, level and cell{suffix}", ["Clock", "Level", "Cell", "Cells", "mW",
                                                                      "Wire um"], body, footer, text_columns=3))

    body = [[row["unit"], row["count"], mw(row["total_mw"]), f"{row['uw_per_register']:.2f}"] for row in registers]
    count = sum(row["count"] for row in registers)
    footer = ["total", count, mw(kinds[4]["total"]), f"{1e3 * kinds[4]['total'] / max(count, 1):.2f}"]
    print(rst_table(f"Registers by unit{suffix}", ["Unit", "Registers", "mW", "uW per register"], body, footer))

    if args.json:
        args.json.write_text(json.dumps({
            "instances": str(args.instances), "tree": str(args.tree), "total_mw": grand,
            "clock_network_mw": clock_total, "by_kind": kinds, "by_unit": units, "shared_clock": shared_clock,
            "trees": trees, "registers_by_unit": registers}, indent=1) + "\n")
        print(f"power breakdown: wrote {args.json}", file=sys.stderr)


if __name__ == "__main__":
    main()
