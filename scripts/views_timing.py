#!/usr/bin/env python3
"""Port timing of a revision's Liberty models, by interface, as an RST table

Usage: views_timing.py VIEWS_DIR [--load PF]
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SETUP = {"setup_rising", "recovery_rising"}
HOLD = {"hold_rising", "removal_rising"}


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.strip()) if value]


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[0] if load < index[0] else values[-1]


def groups(text, pattern):
    """Each group with its head, found by brace counting"""
    for match in re.finditer(pattern, text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    yield match, text[match.end():end]
                    break


def read_model(path, load):
    """Per port: its arcs as (clock, kind, value)"""
    text = path.read_text()
    ports = {}
    for match, body in groups(text, r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{'):
        name = match.group(1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            continue
        arcs = []
        for _, timing in groups(body, r"\btiming\s*\(\s*\)\s*\{"):
            clock = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                raise ValueError(f"{path}: an arc of {name} has no timing type")
            kind = kind.group(1)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [value for table in re.findall(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', timing)
                          for value in numbers(table)]
                if not values:
                    raise ValueError(f"{path}: the clock tree arc of {name} has no values")
                extreme = min(values) if kind.startswith("min") else max(values)
                arcs.append((name, "latency_" + kind[:3], extreme))
                continue
            if not clock:
                raise ValueError(f"{path}: the {kind} arc of {name} has no related pin")
            if kind in SETUP | HOLD:
                values = [value for table in re.findall(r'_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', timing)
                          for value in numbers(table)]
                if not values:
                    raise ValueError(f"{path}: the {kind} arc of {name} has no values")
                arcs.append((clock.group(1), "setup" if kind in SETUP else "hold", max(values)))
            elif kind == "rising_edge":
                delays = []
                for table in re.finditer(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}', timing, re.S):
                    index = re.search(r'index_1\s*\(\s*"([^"]+)"', table.group(1))
                    values = re.search(r'values\s*\(\s*"([^"]+)"', table.group(1))
                    if not values:
                        raise ValueError(f"{path}: a delay table of {name} has no values")
                    delays.append(at_load(numbers(index.group(1)) if index else [0.0], numbers(values.group(1)), load))
                if not delays:
                    raise ValueError(f"{path}: the clock-to-output arc of {name} has no delay table")
                arcs.append((clock.group(1), "output_min", min(delays)))
                arcs.append((clock.group(1), "output_max", max(delays)))
        ports[name] = arcs
    if not ports:
        raise ValueError(f"{path}: no pin found")
    return ports


def interface(port):
    name = port.split("[")[0]
    match = re.match(r"(host\d|gw|br|apb|tref|scan)_", name)
    return match.group(1) if match else name


def print_table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for number, cell in enumerate(row):
            print(f"   {'*' if number == 0 else ' '} - {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF (the constraints' set_load)")
    arguments = parser.parse_args()
    folder = Path(arguments.views)
    figures = defaultdict(lambda: defaultdict(list))
    for corner in ("slow", "typ", "fast"):
        path = folder / f"cloudbank_noc_{corner}.lib"
        if not path.is_file():
            print(f"views timing: FAIL {path} is missing")
            return 1
        try:
            model = read_model(path, arguments.load)
        except ValueError as error:
            print(f"views timing: FAIL {error}")
            return 1
        for port, arcs in model.items():
            for clock, kind, value in arcs:
                figures[(interface(port), clock)][(corner, kind)].append(value)
    if not figures:
        print("views timing: FAIL no port has a timing arc")
        return 1

    latencies = {key: value for key, value in figures.items() if any(kind.startswith("latency") for _, kind in value)}
    if len(latencies) != 3:
        print(f"views timing: FAIL clock tree latency found for {len(latencies)} clocks, expected 3")
        return 1

    def worst(key, corner, kind, pick):
        values = figures[key].get((corner, kind))
        return f"{pick(values):.3f}" if values else ""

    clocks = [[f"``{key[0]}``"] + [f"{worst(key, corner, 'latency_min', min)} to {worst(key, corner, 'latency_max', max)}"
                                    for corner in ("slow", "typ", "fast")]
              for key in sorted(latencies)]
    print_table(["Clock", "Slow (ns)", "Typical (ns)", "Fast (ns)"], clocks)
    print()
    ports = [[f"``{key[0]}``", f"``{key[1]}``", worst(key, "slow", "setup", max), worst(key, "fast", "hold", max),
              worst(key, "fast", "output_min", min), worst(key, "slow", "output_max", max)]
             for key in sorted(set(figures) - set(latencies))]
    print_table(["Interface", "Clock", "Setup, slow (ns)", "Hold, fast (ns)", "Clock to output, fast min (ns)",
                 "Clock to output, slow max (ns)"], ports)
    return 0


if __name__ == "__main__":
    sys.exit(main())
