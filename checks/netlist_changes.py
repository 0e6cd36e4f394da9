"""Compares the cell connections of two flat netlists of one layout, a release and its metal-only
ECO. Every cell must be in both, of the same kind, and every pin on the same net, apart from the
scan data inputs of registers. Prints one PASS or FAIL line."""

import re
import sys
from collections import Counter

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(" + NAME + r"(?:\s*\[\d+\])?)?\s*\)")
SCAN_INPUT = "SCD"
REGISTER = re.compile(r"^sg13g2_sdf")


def fail(text):
    print(f"FAIL netlist_changes: {text}")
    sys.exit(1)


def cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    found = {}
    for kind, name, pins in INSTANCE.findall(body):
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net, _ in PIN.findall(pins):
            connections[pin] = net.replace(" ", "")
        if name in found:
            fail(f"{path} holds {name} twice")
        found[name] = (kind, connections)
    if not found:
        fail(f"no cells read from {path}")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist_changes.py RELEASE.v ECO.v")
    base = cells(sys.argv[1])
    layout = cells(sys.argv[2])
    problems = []
    for name in sorted(set(base) ^ set(layout)):
        problems.append(f"{name} is in one netlist only")
    scan = Counter()
    for name in sorted(set(base) & set(layout)):
        kind, pins = base[name]
        other_kind, other_pins = layout[name]
        if kind != other_kind:
            problems.append(f"{name} is {kind}, then {other_kind}")
            continue
        for pin in sorted(set(pins) | set(other_pins)):
            if pins.get(pin) == other_pins.get(pin):
                continue
            if pin == SCAN_INPUT and REGISTER.match(kind):
                scan[name] += 1
            else:
                problems.append(f"{name}/{pin} moves from {pins.get(pin)} to {other_pins.get(pin)}")
    if problems:
        fail(f"{len(problems)} changes beyond the scan inputs, the first: {'; '.join(problems[:3])}")
    print(f"PASS netlist_changes: {len(base)} cells, all on the same nets but {sum(scan.values())} scan inputs "
          f"of registers ({', '.join(sorted(scan)) or 'none'})")


main()
