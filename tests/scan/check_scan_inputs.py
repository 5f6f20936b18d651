#!/usr/bin/env python3
"""Check that each scan_in port of a gate netlist reaches, through buffers and delay cells only, exactly one
scan flop, at its SCD pin, and nothing else but antenna diodes.

Usage: check_scan_inputs.py NETLIST [PORTS]   (PORTS defaults to 8: scan_in[0] to scan_in[7])
"""
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|dlygate\w*)$")
DIODE = re.compile(r"^sg13g2_antenna\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    ports = int(argv[2]) if len(argv) == 3 else 8
    try:
        text = open(argv[1]).read()
    except OSError as error:
        print(f"scan inputs: FAIL cannot read {argv[1]}: {error}")
        return 1
    loads = defaultdict(list)
    instances = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        instances += 1
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if net:
                loads[net].append((cell, name, pin, pins))
    if instances == 0:
        print("scan inputs: FAIL the netlist has no sg13g2 instance")
        return 1
    problems = []
    for port in range(ports):
        start = f"scan_in[{port}]"
        if start not in loads:
            problems.append(f"{start} drives nothing")
            continue
        frontier = [start]
        seen = set()
        flops = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin, pins in loads[net]:
                if PASS_THROUGH.match(cell) and pin == "A":
                    if "X" not in pins:
                        problems.append(f"{start}: {cell} {name} has no X connection")
                    else:
                        frontier.append(pins["X"])
                elif PASS_THROUGH.match(cell) and pin == "X":
                    continue  # the driver of this net
                elif DIODE.match(cell):
                    continue
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    flops.append(name)
                else:
                    problems.append(f"{start} reaches pin {pin} of {cell} {name}")
        if len(flops) != 1:
            problems.append(f"{start} reaches {len(flops)} SCD pins, not 1")
        else:
            print(f"scan inputs: {start} reaches only SCD of {flops[0]}, through {len(seen) - 1} buffer nets")
    for problem in problems:
        print(f"scan inputs: FAIL {problem}")
    if problems:
        return 1
    print(f"scan inputs: PASS {ports} scan inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
