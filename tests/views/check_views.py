#!/usr/bin/env python3
"""Check that the hand-off views of a block agree on its ports.

Usage: check_views.py VIEWS_DIR [DESIGN] [--same-pins OTHER_VIEWS_DIR]

Fails when a view is missing or empty, when the LEF, a Liberty model, the netlist and the pin order do
not name the same signal port bits with the same directions, when a SPEF has no net, or when a mode's
SDC lacks one of the three clocks. With --same-pins, it also fails unless the pin order file of
OTHER_VIEWS_DIR (another revision of the block) lists the same pins on the same sides, layers and
places in the same order, line for line.
"""
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk_noc", "clk_host", "pclk")


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def expand(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def lef_ports(text, design):
    """Signal ports with their directions, and the supply pins"""
    match = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"LEF has no MACRO {design}")
    ports = {}
    supplies = set()
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies.add(pin.group(1))
            continue
        if not direction:
            raise ViewError(f"LEF pin {pin.group(1)} has no DIRECTION")
        ports[pin.group(1).replace("\\", "")] = direction.group(1).lower()
    if not ports:
        raise ViewError("LEF macro has no signal pin")
    return ports, supplies


def liberty_ports(text, design):
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text)
    if not match:
        raise ViewError(f"Liberty has no cell {design}")
    bus_types = {}
    for bus_type in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?(-?\w+)\"?\s*;", bus_type.group(2)))
        if "bit_from" in fields and "bit_to" in fields:
            bus_types[bus_type.group(1)] = (fields["bit_from"], fields["bit_to"])
    ports = liberty_rest(text[match.end():], bus_types)
    if not ports:
        raise ViewError("Liberty cell has no pin")
    return ports


def liberty_rest(body, bus_types):
    """Ports of the groups that follow the first one, up to the end of the cell."""
    ports = {}
    index = 0
    depth = 0
    pattern = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{|[{}]")
    while True:
        token = pattern.search(body, index)
        if not token:
            break
        index = token.end()
        if token.group(0) == "{":
            depth += 1
            continue
        if token.group(0) == "}":
            depth -= 1
            if depth < 0:
                break
            continue
        if depth != 0:
            depth += 1
            continue
        kind, name = token.group(1), token.group(2)
        level = 1
        end = index
        while level and end < len(body):
            if body[end] == "{":
                level += 1
            elif body[end] == "}":
                level -= 1
            end += 1
        group = body[index:end]
        index = end
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", group)
        if not direction:
            raise ViewError(f"Liberty {kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", group)
            if not bus_type or bus_type.group(1) not in bus_types:
                raise ViewError(f"Liberty bus {name} has no known bus_type")
            for bit in expand(name, *bus_types[bus_type.group(1)]):
                ports[bit] = direction.group(1)
        else:
            ports[name.replace("\\", "")] = direction.group(1)
    return ports


def verilog_ports(text, design):
    match = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"netlist has no module {design}")
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   match.group(1)):
        direction, _, msb, lsb, names = declaration.groups()
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if not name:
                continue
            bits = expand(name, msb, lsb) if msb is not None else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise ViewError("netlist module has no port")
    return ports


def pin_order_ports(text):
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != "side,port,direction,layer,x_um,y_um":
        raise ViewError("pin order has no header line 'side,port,direction,layer,x_um,y_um'")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6 or fields[0] not in ("north", "east", "south", "west"):
            raise ViewError(f"pin order line {number} is not understood: {line}")
        try:
            float(fields[4])
            float(fields[5])
        except ValueError:
            raise ViewError(f"pin order line {number} has no coordinates: {line}")
        if fields[1] in ports:
            raise ViewError(f"pin order lists {fields[1]} twice")
        ports[fields[1]] = fields[2]
    return ports


def compare(reference_name, reference, name, ports, problems):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        problems.append(f"{name} lacks {len(missing)} port bits of the {reference_name}, first {missing[0]}")
    if extra:
        problems.append(f"{name} has {len(extra)} port bits that the {reference_name} lacks, first {extra[0]}")
    for port in sorted(set(reference) & set(ports)):
        if reference[port] != ports[port]:
            problems.append(f"{name} gives {port} as {ports[port]}, the {reference_name} as {reference[port]}")
            break


def pin_order_lines(text):
    """The pin order's data lines, as written"""
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def same_pins(folder, other, design, problems):
    """The pin order of two revisions, line for line"""
    ours = pin_order_lines(read(folder / f"{design}_pins.csv"))
    theirs = pin_order_lines(read(other / f"{design}_pins.csv"))
    pin_order_ports("\n".join(theirs))
    if len(ours) != len(theirs):
        problems.append(f"pin order of {other} has {len(theirs) - 1} pins, this one {len(ours) - 1}")
    for number, (line, other_line) in enumerate(zip(ours, theirs), 1):
        if line != other_line:
            problems.append(f"pin order differs from {other} at line {number}: '{line}' against '{other_line}'")
            break
    return len(ours) - 1


def main(argv):
    other = None
    if "--same-pins" in argv:
        index = argv.index("--same-pins")
        if index + 1 >= len(argv):
            print(__doc__)
            return 2
        other = Path(argv[index + 1])
        argv = argv[:index] + argv[index + 2:]
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    folder = Path(argv[1])
    design = argv[2] if len(argv) == 3 else "cloudbank_noc"
    problems = []
    compared = None
    try:
        netlist = verilog_ports(read(folder / f"{design}.v"), design)
        lef, supplies = lef_ports(read(folder / f"{design}.lef"), design)
        views = {"LEF": lef, "pin order": pin_order_ports(read(folder / f"{design}_pins.csv"))}
        # OpenROAD's timing models list the supply pins as pins without arcs
        for corner in CORNERS:
            ports = liberty_ports(read(folder / f"{design}_{corner}.lib"), design)
            views[f"Liberty {corner}"] = {port: direction for port, direction in ports.items() if port not in supplies}
        for corner in CORNERS:
            if "*D_NET" not in read(folder / f"{design}_{corner}.spef"):
                problems.append(f"{design}_{corner}.spef has no net")
        for mode in MODES:
            text = read(folder / f"{design}_{mode}.sdc")
            for clock in CLOCKS:
                if not re.search(rf"create_clock\b.*-name {clock}\b", text):
                    problems.append(f"{design}_{mode}.sdc creates no clock {clock}")
        read(folder / f"{design}.gds")
        if other is not None:
            compared = same_pins(folder, other, design, problems)
    except ViewError as error:
        print(f"check_views: FAIL {error}")
        return 1
    for name, ports in views.items():
        compare("netlist", netlist, name, ports, problems)
    for problem in problems:
        print(f"check_views: FAIL {problem}")
    if problems:
        return 1
    print(f"check_views: PASS {len(netlist)} port bits agree in the netlist, LEF, pin order and "
          f"{len(CORNERS)} Liberty models; SPEF, both modes' constraints and the GDS are present")
    if compared is not None:
        print(f"check_views: PASS pin order identical to {other}, {compared} pins line for line")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
