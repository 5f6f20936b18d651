#!/usr/bin/env python3
"""Register load rates"""
import argparse
import json
import re
import sys
from collections import defaultdict

PREFIX = "load rates:"

# clock pins and the synchronized reset of each domain
DOMAINS = {"clk_noc": "noc_reset_n", "clk_host": "host_reset_n", "pclk": "apb_reset_n"}
GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$sdffe", "$dffsr", "$dffsre", "$aldffe"}

# estimate figures, uW
FLOP_SAVING_UW = 3.5
GATE_COST_UW = 3.0


class RateError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


# Registers from the elaborated design

def part_name(cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    match = re.fullmatch(r"\$memory\\(.+)\$\d+", cell_name)
    if match:
        return match.group(1)
    return None


def cut_points(name):
    # prefixes that end before a member or an index, never inside brackets
    points = []
    depth = 0
    for position, char in enumerate(name):
        if char == "[":
            if depth == 0:
                points.append(position)
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            points.append(position)
    return points


def group_name(part, bits, netnames, memory):
    # The group is the shortest prefix that names a variable holding the part's bits. A memory's
    # elements have no common wire, so its group is the name without the element index.
    if memory:
        return re.sub(r"\[\d+\]$", "", part)
    wanted = set(bits)
    for cut in cut_points(part):
        prefix = part[:cut]
        wire = netnames.get(prefix)
        if wire and wanted <= set(wire["bits"]):
            return prefix
    return part


def instance_modules(module_names):
    # slang names each elaborated module copy after its instance path
    modules = {}
    for name in module_names:
        if "$" not in name:
            continue
        module, path = name.split("$", 1)
        if path.startswith("cloudbank_noc."):
            modules[path[len("cloudbank_noc."):]] = module
    return modules


def instance_of(name):
    points = [cut for cut in cut_points(name) if name[cut] == "."]
    return name[:points[-1]] if points else ""


def module_of(instance, modules):
    # the innermost instance, past any generate block
    for cut in reversed(cut_points(instance) + [len(instance)]):
        if instance[cut:cut + 1] in (".", "") and instance[:cut] in modules:
            return modules[instance[:cut]]
    return "cloudbank_noc"


def unit_of(instance, modules):
    # the first instance below the top, past any generate block
    for cut in cut_points(instance) + [len(instance)]:
        if instance[cut:cut + 1] in (".", "") and instance[:cut] in modules:
            return modules[instance[:cut]]
    return "cloudbank_noc"


def registers(design_path, modules_path, out_path):
    with open(design_path) as handle:
        design = json.load(handle)
    with open(modules_path) as handle:
        modules = instance_modules(re.findall(r"\S+", handle.read()))
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise RateError(f"{design_path}: expected one top module, found {len(tops)}")
    top = design["modules"][tops[0]]
    netnames = top["netnames"]

    # Map every driven bit to its driver
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    # Trace a clock pin back through clock gates to its port
    def clock_root(bit):
        gates = []
        for _ in range(8):
            driver = drivers.get(bit)
            if driver is None:
                raise RateError(f"clock bit {bit} has no driver")
            if driver[0] == "port":
                return driver[1], gates
            cell = top["cells"][driver[1]]
            if cell["type"] != GATE_CELL or driver[2] != "GCLK":
                raise RateError(f"clock bit {bit} comes from {driver[1]} ({cell['type']}), not a port or clock gate")
            gates.append(driver[1])
            bit = cell["connections"]["CLK"][0]
        raise RateError(f"clock bit {bit} passes more than eight clock gates")

    # Collect the gates
    gates = {}
    for name, cell in top["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        root, above = clock_root(cell["connections"]["CLK"][0])
        if above:
            raise RateError(f"clock gate {name} sits behind another gate")
        wrapper = instance_of(name)
        gates[wrapper] = {"name": wrapper, "clock": root, "enable": f"{wrapper}.enable",
                          "module": modules.get(wrapper, ""), "parts": []}

    # Collect the flops as parts, one per driving cell
    parts = []
    unnamed = 0
    for name, cell in top["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        part = part_name(name)
        if part is None:
            unnamed += len(cell["connections"]["Q"])
            continue
        clock_bits = cell["connections"]["CLK"]
        root, above = clock_root(clock_bits[0])
        gate = instance_of(above[0]) if above else None
        memory = name.startswith("$memory")
        group = group_name(part, cell["connections"]["Q"], netnames, memory)
        instance = instance_of(group)
        parts.append({
            "part": part,
            "group": group,
            "flops": len(cell["connections"]["Q"]),
            "clock": root,
            "gate": gate,
            "module": module_of(instance, modules),
            "unit": unit_of(instance, modules),
        })
        if gate:
            gates[gate]["parts"].append(part)
    if unnamed:
        raise RateError(f"{unnamed} flops have no RTL name")
    if not parts:
        raise RateError(f"{design_path}: the design holds no flop")
    for part in parts:
        if part["clock"] not in DOMAINS:
            raise RateError(f"{part['part']} is clocked by {part['clock']}, which is no known domain")
    parts.sort(key=lambda item: item["part"])
    result = {"domains": DOMAINS, "parts": parts, "gates": sorted(gates.values(), key=lambda item: item["name"])}
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    say(f"{sum(part['flops'] for part in parts)} flops in {len(parts)} parts of "
        f"{len({part['group'] for part in parts})} groups, {len(gates)} clock gates")


# Probe top for the simulation

def probe(registers_path, out_path, top_name, bench_top, dut):
    with open(registers_path) as handle:
        design = json.load(handle)
    lines = ["// Load-rate probes", "`timescale 1ns / 1ps", "", f"module {top_name};", "",
             f"  {bench_top} bench ();", ""]
    lines.append("  // clocks and resets")
    for index, (clock, reset) in enumerate(sorted(design["domains"].items())):
        lines.append(f"  wire clock_{index} = bench.{dut}.{clock};")
        lines.append(f"  wire reset_{index} = bench.{dut}.{reset};")
    lines.append("")
    lines.append("  // registers")
    for index, part in enumerate(design["parts"]):
        lines.append(f"  wire [{part['flops'] - 1}:0] part_{index} = bench.{dut}.{part['part']};")
    lines.append("")
    lines.append("  // gate enables")
    for index, gate in enumerate(design["gates"]):
        lines.append(f"  wire enable_{index} = bench.{dut}.{gate['enable']};")
    lines += ["", "  initial begin", "    string path;",
              "    if (!$value$plusargs(\"vcd=%s\", path)) path = \"load_rates.vcd\";",
              "    $dumpfile(path);", f"    $dumpvars(1, {top_name});", "  end", "", "endmodule", ""]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    say(f"{len(design['parts'])} register probes and {len(design['gates'])} enable probes in {out_path}")


# Change dump

def read_vcd(path, wanted):
    """Yield (time, [(name, value)]) blocks for the wanted top-level names."""
    codes = defaultdict(list)
    found = set()
    scope = []
    with open(path) as handle:
        header = True
        time = None
        block = []
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if header:
                words = line.split()
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    if not scope:
                        raise RateError(f"{path}:{number}: $upscope without a scope")
                    scope.pop()
                elif words[0] == "$var":
                    if len(words) < 6 or words[-1] != "$end":
                        raise RateError(f"{path}:{number}: unparsed variable line")
                    name = words[4]
                    if name in wanted and len(scope) == 1:
                        codes[words[3]].append(name)
                        found.add(name)
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if line[0] == "#":
                if block:
                    yield time, block
                block = []
                try:
                    time = int(line[1:])
                except ValueError:
                    raise RateError(f"{path}:{number}: unparsed time line")
                continue
            if line.startswith("$"):
                if line.split()[0] not in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment"):
                    raise RateError(f"{path}:{number}: unparsed line {line[:40]!r}")
                continue
            if line[0] in "bB":
                try:
                    value, code = line[1:].split()
                except ValueError:
                    raise RateError(f"{path}:{number}: unparsed vector change")
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:]
                if not code:
                    raise RateError(f"{path}:{number}: scalar change without a code")
            else:
                raise RateError(f"{path}:{number}: unparsed line {line[:40]!r}")
            if time is None:
                raise RateError(f"{path}:{number}: value change before the first time")
            for name in codes.get(code, ()):
                block.append((name, value))
        if header:
            raise RateError(f"{path}: no $enddefinitions, the dump is truncated")
        if block:
            yield time, block
    missing = set(wanted) - found
    if missing:
        raise RateError(f"{path}: {len(missing)} probes are missing, {sorted(missing)[0]} first")


def as_int(value):
    return int(value.lower().replace("x", "0").replace("z", "0"), 2)


# Rates

def rates(registers_path, vcd_path, table_path, top_count, gate_filter):
    with open(registers_path) as handle:
        design = json.load(handle)
    parts = design["parts"]
    gates = design["gates"]
    if not parts:
        raise RateError(f"{registers_path}: no register part")
    domains = sorted(design["domains"].items())
    clock_of = {f"clock_{index}": clock for index, (clock, _) in enumerate(domains)}
    reset_of = {f"reset_{index}": clock for index, (clock, _) in enumerate(domains)}
    part_of = {f"part_{index}": part for index, part in enumerate(parts)}
    gate_of = {f"enable_{index}": gate for index, gate in enumerate(gates)}
    gate_index = {gate["name"]: f"enable_{index}" for index, gate in enumerate(gates)}
    wanted = set(clock_of) | set(reset_of) | set(part_of) | set(gate_of)

    value = {}
    edges = {clock: 0 for clock, _ in domains}
    counted = {clock: 0 for clock, _ in domains}
    edge_valid = {clock: False for clock, _ in domains}
    enable_at_edge = {}
    enable_count = defaultdict(int)
    part_last = {}
    part_changes = defaultdict(int)
    part_bits = defaultdict(int)
    group_last = {}
    group_changes = defaultdict(int)
    gate_last = {}
    gate_changes = defaultdict(int)
    unenabled = defaultdict(int)
    probes_by_clock = defaultdict(list)
    for name, gate in gate_of.items():
        probes_by_clock[gate["clock"]].append(name)

    for time, block in read_vcd(vcd_path, wanted):
        # clock edges first, judged on the values held before this instant
        for name, new in block:
            if name in clock_of and value.get(name) == "0" and new == "1":
                clock = clock_of[name]
                edges[clock] += 1
                reset_index = name.replace("clock_", "reset_")
                edge_valid[clock] = value.get(reset_index) == "1"
                if edge_valid[clock]:
                    counted[clock] += 1
                    for enable in probes_by_clock[clock]:
                        held = value.get(enable) == "1"
                        enable_at_edge[enable] = held
                        if held:
                            enable_count[enable] += 1
        for name, new in block:
            old = value.get(name)
            value[name] = new
            if name not in part_of or old is None or old == new:
                continue
            part = part_of[name]
            clock = part["clock"]
            if not edge_valid[clock]:
                continue
            edge = edges[clock]
            part_bits[name] += bin(as_int(old) ^ as_int(new)).count("1")
            if part_last.get(name) != edge:
                part_last[name] = edge
                part_changes[name] += 1
            if group_last.get(part["group"]) != edge:
                group_last[part["group"]] = edge
                group_changes[part["group"]] += 1
            if part["gate"]:
                enable = gate_index[part["gate"]]
                if gate_last.get(enable) != edge:
                    gate_last[enable] = edge
                    gate_changes[enable] += 1
                    if not enable_at_edge.get(enable, False):
                        unenabled[enable] += 1

    for clock, _ in domains:
        if counted[clock] == 0:
            raise RateError(f"{vcd_path}: no {clock} edge after reset")

    # Gather groups, with the flops that a clock edge reaches without a change
    groups = {}
    for name, part in part_of.items():
        entry = groups.setdefault(part["group"], {"group": part["group"], "unit": part["unit"],
                                                  "module": part["module"], "clock": part["clock"],
                                                  "flops": 0, "gated": 0, "toggles": 0, "wasted": 0.0,
                                                  "gates": set()})
        if entry["clock"] != part["clock"]:
            raise RateError(f"group {part['group']} has flops on {entry['clock']} and {part['clock']}")
        cycles = counted[part["clock"]]
        clocked = enable_count[gate_index[part["gate"]]] if part["gate"] else cycles
        entry["flops"] += part["flops"]
        entry["toggles"] += part_bits[name]
        entry["wasted"] += part["flops"] * (clocked - part_changes[name]) / cycles
        if part["gate"]:
            entry["gated"] += part["flops"]
            entry["gates"].add(part["gate"])
    for entry in groups.values():
        entry["cycles"] = counted[entry["clock"]]
        entry["changes"] = group_changes[entry["group"]]
        entry["rate"] = entry["changes"] / entry["cycles"]
        entry["idle"] = entry["flops"] * (1.0 - entry["rate"])
    ordered = sorted(groups.values(), key=lambda entry: (-entry["idle"], entry["group"]))

    # Print the table
    say(f"{len(parts)} parts in {len(groups)} groups, {sum(entry['flops'] for entry in ordered)} flops")
    for clock, _ in domains:
        say(f"{clock}: {counted[clock]} cycles after reset of {edges[clock]}")
    shown = ordered if top_count <= 0 else ordered[:top_count]
    print(f"{'rank':>4}  {'flops':>5}  {'gated':>5}  {'clock':<8}  {'rate':>7}  {'idle':>8}  {'module':<18}  group")
    for rank, entry in enumerate(shown, 1):
        print(f"{rank:>4}  {entry['flops']:>5}  {entry['gated']:>5}  {entry['clock']:<8}  {entry['rate']:>7.4f}  "
              f"{entry['idle']:>8.1f}  {entry['module']:<18}  {entry['group']}")
    if len(shown) < len(ordered):
        print(f"      ... {len(ordered) - len(shown)} more groups in the table file")

    # Print totals per unit and per clock
    def totals(key, title):
        print()
        print(f"{title:<16}  {'flops':>6}  {'gated':>6}  {'mean rate':>9}  {'idle':>8}  {'clocked':>8}  "
              f"{'bit share':>9}")
        sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for entry in ordered:
            row = sums[entry[key]]
            row[0] += entry["flops"]
            row[1] += entry["gated"]
            row[2] += entry["flops"] * entry["rate"]
            row[3] += entry["idle"]
            row[4] += entry["wasted"]
            row[5] += entry["toggles"] / entry["cycles"]
        for name in sorted(sums):
            flops, gated, loaded, idle, wasted, toggles = sums[name]
            print(f"{name:<16}  {flops:>6}  {gated:>6}  {loaded / flops:>9.4f}  {idle:>8.1f}  {wasted:>8.1f}  "
                  f"{toggles / flops:>9.4f}")
        return sums

    totals("unit", "unit")
    by_clock = totals("clock", "clock")
    all_flops = sum(row[0] for row in by_clock.values())
    all_idle = sum(row[3] for row in by_clock.values())
    all_wasted = sum(row[4] for row in by_clock.values())
    all_toggles = sum(row[5] for row in by_clock.values())
    print()
    say(f"{all_toggles / all_flops:.2%} of all flops change in a cycle on average")
    say(f"{all_idle:.0f} flops keep their value in an average cycle, {all_wasted:.0f} of them get a clock edge")

    # Print the gates
    print()
    print(f"{'flops':>5}  {'clock':<8}  {'enable':>7}  {'change':>7}  {'saving':>7}  gate")
    violations = 0
    saving = 0.0
    gate_rows = []
    for name, gate in gate_of.items():
        flops = sum(part["flops"] for part in parts if part["gate"] == gate["name"])
        cycles = counted[gate["clock"]]
        enable_rate = enable_count[name] / cycles
        change_rate = gate_changes[name] / cycles
        uw = flops * FLOP_SAVING_UW * (1.0 - enable_rate) - GATE_COST_UW
        row = {"gate": gate["name"], "clock": gate["clock"], "flops": flops, "enable_rate": enable_rate,
               "change_rate": change_rate, "unenabled": unenabled[name], "saving_uw": uw,
               "groups": sorted({part["group"] for part in parts if part["gate"] == gate["name"]})}
        gate_rows.append(row)
        if gate_filter and not re.search(gate_filter, gate["name"]):
            continue
        saving += uw
        print(f"{flops:>5}  {gate['clock']:<8}  {enable_rate:>7.4f}  {change_rate:>7.4f}  {uw / 1000:>7.3f}  "
              f"{gate['name']}")
        if unenabled[name] or change_rate > enable_rate:
            violations += 1
            print(f"{PREFIX} FAIL {gate['name']} changed in {unenabled[name]} cycles without its enable")
    say(f"{len(gate_of)} clock gates, estimated saving {saving / 1000:.2f} mW"
        + (f" for the gates matching {gate_filter}" if gate_filter else ""))

    if table_path:
        with open(table_path, "w") as handle:
            json.dump({"cycles": counted,
                       "groups": [{key: (sorted(item) if isinstance(item, set) else item)
                                   for key, item in entry.items()} for entry in ordered],
                       "gates": gate_rows}, handle, indent=1)
    if violations:
        raise RateError(f"{violations} gates let a register change without their enable")


def main():
    parser = argparse.ArgumentParser(description="Register load rates")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("registers", help="list the flops of the elaborated design")
    command.add_argument("design")
    command.add_argument("modules")
    command.add_argument("out")
    command = commands.add_parser("probe", help="write the probe top")
    command.add_argument("registers")
    command.add_argument("out")
    command.add_argument("--top", default="cbn_load_rates")
    command.add_argument("--bench-top", default="cbn_tb")
    command.add_argument("--dut", default="dut")
    command = commands.add_parser("rates", help="compute the load rates from a change dump")
    command.add_argument("registers")
    command.add_argument("vcd")
    command.add_argument("--table", help="JSON file for every group and gate")
    command.add_argument("--top", type=int, default=40, help="groups to print, 0 for all")
    command.add_argument("--gates", help="regular expression of the gates whose saving is summed")
    args = parser.parse_args()
    try:
        if args.command == "registers":
            registers(args.design, args.modules, args.out)
        elif args.command == "probe":
            probe(args.registers, args.out, args.top, args.bench_top, args.dut)
        else:
            rates(args.registers, args.vcd, args.table, args.top, args.gates)
    except (RateError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"{PREFIX} FAIL {error}", flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
