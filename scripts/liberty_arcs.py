#!/usr/bin/env python3
"""Timing arc changes between two Liberty models"""
import argparse
import math
import re
import sys
from itertools import zip_longest

PREFIX = "liberty arcs:"
TIME_TO_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_TO_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
CAP_TOLERANCE_FF = 0.01
TOKEN = re.compile(r'"(?:[^"\\\n]|\\[\s\S])*"|[{}():;,]|\\|"|[^\s{}():;,"\\]+')


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


class Table:
    def __init__(self, indexes, values):
        self.indexes = indexes
        self.values = values


# Tokens

def tokens(text, path):
    if "/*" in re.sub(r"/\*.*?\*/", "", text, flags=re.S):
        raise ModelError(f"{path}: a comment is not closed")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    result = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        word = match.group()
        if word == "\\":
            continue
        if word == '"':
            raise ModelError(f"{path}:{line}: a string is not closed")
        result.append((word, line))
    return result


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


# Groups and attributes

def parse_body(items, position, group, path):
    while True:
        if position >= len(items):
            if group.kind is None:
                return position
            raise ModelError(f"{path}: the file ends inside {group.kind} ({', '.join(group.names)}) "
                             f"opened at line {group.line}")
        word, line = items[position]
        if word == "}":
            if group.kind is None:
                raise ModelError(f"{path}:{line}: a closing brace without a group")
            return position + 1
        if word == ";":
            position += 1
            continue
        if word in {"{", "(", ")", ":", ","}:
            raise ModelError(f"{path}:{line}: unexpected '{word}'")
        following = items[position + 1][0] if position + 1 < len(items) else None

        # Simple attribute. write_timing_model leaves the semicolon off area, so the line end also closes one
        if following == ":":
            position += 2
            value = []
            while position < len(items) and items[position][0] not in (";", "}") and items[position][1] == line:
                value.append(unquote(items[position][0]))
                position += 1
            if not value:
                raise ModelError(f"{path}:{line}: attribute {word} has no value")
            group.simple[word] = " ".join(value)
            continue

        if following != "(":
            raise ModelError(f"{path}:{line}: cannot read '{word}'")

        # Arguments of a group or complex attribute
        position += 2
        arguments = []
        while True:
            if position >= len(items):
                raise ModelError(f"{path}: the file ends inside {word} at line {line}")
            argument = items[position][0]
            position += 1
            if argument == ")":
                break
            if argument in {"{", "}", "(", ";"}:
                raise ModelError(f"{path}:{items[position - 1][1]}: unexpected '{argument}' inside {word}")
            if argument != ",":
                arguments.append(unquote(argument))

        if position < len(items) and items[position][0] == "{":
            child = Group(word, arguments, line)
            position = parse_body(items, position + 1, child, path)
            group.groups.append(child)
        else:
            group.complex.setdefault(word, []).append(arguments)


def numbers(texts, what, path, line):
    values = []
    for text in texts:
        for field in re.split(r"[,\s]+", text.strip()):
            if not field:
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ModelError(f"{path}:{line}: {what} holds '{field}', not a number") from None
    return values


# Units

def time_factor(library, path):
    text = library.simple.get("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", text or "", re.I)
    if not match:
        raise ModelError(f"{path}: time_unit is missing or unknown ({text})")
    return float(match.group(1)) * TIME_TO_PS[match.group(2).lower()], text


def capacitance_factor(library, path):
    calls = library.complex.get("capacitive_load_unit")
    if not calls or len(calls[-1]) != 2 or calls[-1][1].lower() not in CAP_TO_FF:
        raise ModelError(f"{path}: capacitive_load_unit is missing or unknown")
    scale, unit = calls[-1]
    try:
        return float(scale) * CAP_TO_FF[unit.lower()], f"{scale}{unit}"
    except ValueError:
        raise ModelError(f"{path}: capacitive_load_unit has scale '{scale}'") from None


# Tables

def read_table(table, templates, time_ps, cap_ff, path):
    template = templates.get(table.names[0]) if table.names else None
    indexes = []
    for number in (1, 2, 3):
        name = f"index_{number}"
        own = table.complex.get(name)
        source = own[-1] if own else (template.complex[name][-1] if template and name in template.complex else None)
        if source is None:
            break
        index = numbers(source, name, path, table.line)
        if not index:
            raise ModelError(f"{path}:{table.line}: {table.kind} has an empty {name}")

        # Scale the index to ps or fF when the template names its variable
        variable = template.simple.get(f"variable_{number}", "") if template else ""
        if "capacitance" in variable:
            index = [value * cap_ff for value in index]
        elif "transition" in variable or "time" in variable:
            index = [value * time_ps for value in index]
        indexes.append(index)

    if "values" not in table.complex:
        raise ModelError(f"{path}:{table.line}: {table.kind} has no values")
    rows = table.complex["values"][-1]
    values = numbers(rows, "values", path, table.line)
    expected = math.prod(len(index) for index in indexes)
    row_length = len(indexes[-1]) if indexes else 1
    if len(values) != expected or (len(rows) > 1 and any(len(numbers([row], "values", path, table.line)) != row_length
                                                         for row in rows)):
        sizes = " x ".join(str(len(index)) for index in indexes) or "scalar"
        raise ModelError(f"{path}:{table.line}: {table.kind} has {len(values)} values in {len(rows)} rows "
                         f"for a {sizes} table")
    return Table(indexes, [value * time_ps for value in values])


# Pins and arcs of the cell

def read_model(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError(f"{path}: {error.strerror}") from None

    top = Group(None, [], 0)
    parse_body(tokens(text, path), 0, top, path)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups, expected one")
    library = libraries[0]
    time_ps, time_text = time_factor(library, path)
    cap_ff, cap_text = capacitance_factor(library, path)
    templates = {group.names[0]: group for group in library.groups if group.kind.endswith("_template") and group.names}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]

    pins = {}
    arcs = {}

    def add_arcs(pin, owner):
        for timing in owner.groups:
            if timing.kind != "timing":
                continue
            related = " ".join(timing.simple.get("related_pin", "").split())
            kind = timing.simple.get("timing_type", "combinational")
            sense = timing.simple.get("timing_sense", "")
            for table in timing.groups:
                key = (pin, related, kind, sense, table.kind, 1)
                while key in arcs:
                    key = key[:5] + (key[5] + 1,)
                arcs[key] = read_table(table, templates, time_ps, cap_ff, path)

    def add_pin(name, owner):
        capacitance = owner.simple.get("capacitance")
        try:
            pins[name] = float(capacitance) * cap_ff if capacitance is not None else None
        except ValueError:
            raise ModelError(f"{path}:{owner.line}: pin {name} has capacitance '{capacitance}'") from None
        add_arcs(name, owner)

    # Collect pins, with bus timing either on the bits or on the bus itself
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                add_pin(name, group)
        elif group.kind in ("bus", "bundle"):
            members = [child for child in group.groups if child.kind == "pin"]
            for member in members:
                for name in member.names:
                    add_pin(name, member)
            for name in group.names:
                if members:
                    add_arcs(name, group)
                else:
                    add_pin(name, group)
    if not pins:
        raise ModelError(f"{path}: cell {cell.names[0] if cell.names else ''} has no pins")

    name = cell.names[0] if cell.names else ""
    print(f"{PREFIX} read {path}: cell {name}, {len(pins)} pins, {len(arcs)} arcs "
          f"(time unit {time_text}, capacitance unit {cap_text})")
    return name, pins, arcs


# Comparison

def label(key):
    pin, related, kind, sense, table, occurrence = key
    text = f"{pin} <- {related}" if related else pin
    text += f" {kind}/{sense}" if sense else f" {kind}"
    text += f" {table}"
    return text + (f" #{occurrence}" if occurrence > 1 else "")


def compare(old, new):
    """Largest change in ps (None when the sizes differ), its old value, and the changed indexes"""
    changed = []
    for number, (first, second) in enumerate(zip_longest(old.indexes, new.indexes), start=1):
        if first is None or second is None or len(first) != len(second) or \
                any(not math.isclose(a, b, rel_tol=1e-6, abs_tol=1e-6) for a, b in zip(first, second)):
            changed.append(f"index_{number}")
    if len(old.values) != len(new.values):
        return None, None, changed
    differences = [after - before for before, after in zip(old.values, new.values)]
    position = max(range(len(differences)), key=lambda number: abs(differences[number]))
    return differences[position], old.values[position], changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="Liberty model before the change")
    parser.add_argument("new", help="Liberty model after the change")
    parser.add_argument("--tolerance-ps", type=float, default=0.5,
                        help="smallest change reported as a moved arc (default 0.5)")
    arguments = parser.parse_args()
    if arguments.tolerance_ps < 0:
        parser.error("--tolerance-ps must not be negative")

    try:
        old_cell, old_pins, old_arcs = read_model(arguments.old)
        new_cell, new_pins, new_arcs = read_model(arguments.new)
    except ModelError as error:
        print(f"{PREFIX} FAIL {error}", file=sys.stderr)
        return 2
    if old_cell != new_cell:
        print(f"{PREFIX} note: the cells differ in name ({old_cell}, {new_cell})")

    # Arcs
    both = [key for key in old_arcs if key in new_arcs]
    moved = []
    for key in both:
        change, before, indexes = compare(old_arcs[key], new_arcs[key])
        if indexes or change is None or abs(change) > arguments.tolerance_ps:
            moved.append((key, change, before, indexes))
    only_old = sorted(key for key in old_arcs if key not in new_arcs)
    only_new = sorted(key for key in new_arcs if key not in old_arcs)
    print(f"{PREFIX} {len(both)} arcs in both, {len(only_old)} only in old, {len(only_new)} only in new, "
          f"{len(moved)} moved by more than {arguments.tolerance_ps:g} ps")

    # List the moved arcs, resized tables first
    moved.sort(key=lambda item: (item[1] is not None, -abs(item[1] or 0.0), label(item[0])))
    for key, change, before, indexes in moved:
        if change is None:
            text = f"table size {len(old_arcs[key].values)} -> {len(new_arcs[key].values)}"
        else:
            relative = f"{100.0 * change / abs(before):+.1f}%" if before else "from zero"
            text = f"{change:+.2f} ps ({relative}), {before:.2f} -> {before + change:.2f} ps"
        if indexes:
            text += f", {' and '.join(indexes)} changed"
        print(f"{PREFIX} moved {label(key)}: {text}")
    for key in only_old:
        print(f"{PREFIX} only in old: {label(key)}")
    for key in only_new:
        print(f"{PREFIX} only in new: {label(key)}")

    # Pins and their capacitance
    shared = [pin for pin in old_pins if pin in new_pins]
    pins_old = sorted(pin for pin in old_pins if pin not in new_pins)
    pins_new = sorted(pin for pin in new_pins if pin not in old_pins)
    loads = []
    for pin in shared:
        before, after = old_pins[pin], new_pins[pin]
        if before is None and after is None:
            continue
        if before is None or after is None or abs(after - before) > CAP_TOLERANCE_FF:
            loads.append((pin, before, after))
    print(f"{PREFIX} {len(shared)} pins in both, {len(pins_old)} only in old, {len(pins_new)} only in new, "
          f"{len(loads)} capacitance changes above {CAP_TOLERANCE_FF:g} fF")
    for pin in pins_old:
        print(f"{PREFIX} pin only in old: {pin}")
    for pin in pins_new:
        print(f"{PREFIX} pin only in new: {pin}")
    for pin, before, after in loads:
        if before is None or after is None:
            print(f"{PREFIX} capacitance {pin}: {before if before is None else f'{before:.2f} fF'} -> "
                  f"{after if after is None else f'{after:.2f} fF'}")
        else:
            print(f"{PREFIX} capacitance {pin}: {before:.2f} -> {after:.2f} fF ({after - before:+.2f} fF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
