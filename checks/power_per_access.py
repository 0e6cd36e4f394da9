#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

from power_breakdown import ARRAYS, plain_table

CLOCK = "A_CLK"
ENABLES = ("A_MEN", "A_WEN", "A_REN")
READ_STATE = {"A_MEN": True, "A_WEN": False, "A_REN": True}
WRITE_STATE = {"A_MEN": True, "A_WEN": True, "A_REN": False}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}
VOLTAGE_UNITS = {"1V": 1.0, "1mV": 1e-3}
POWER_UNITS = {"1W": 1.0, "1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12}


def fail(text):
    print(f"FAIL power_per_access: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: no header line of instance, cell and the four powers")
    instances = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            powers = [number(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {count} cannot be parsed: {line[:120]!r}")
        if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
            fail(f"{path} line {count}: the three powers do not add up to total_w")
        if fields[0] in instances:
            fail(f"{path} line {count}: instance {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], *powers)
    return instances


def report_power(path, instances_path):
    if path is None:
        folder = os.path.dirname(os.path.abspath(instances_path))
        found = [os.path.join(where, "report.json") for where in (folder, os.path.dirname(folder))]
        found = [candidate for candidate in found if os.path.isfile(candidate)]
        if not found:
            fail(f"no report.json beside {instances_path} or one folder up")
        path = found[0]
    try:
        return float(json.loads(read_text(path))["figures"]["power_mw"]), path
    except (ValueError, KeyError, TypeError):
        fail(f"{path} holds no figure power_mw")


# The sign-off's activity file is a list of set commands followed by one foreach block that applies
# them. Any other line is damage, because Tcl would stop on it or set something unexpected.
SET_LINE = re.compile(r'set "::so::activity\(([^"()]+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    block = None
    for count, line in enumerate(lines, 1):
        if block is not None:
            block += line.count("{") - line.count("}")
            if block < 0 or (block == 0 and count < len(lines) and any(rest.strip() for rest in lines[count:])):
                fail(f"{path} line {count} cannot be parsed: {line[:120]!r}")
            continue
        if line.startswith("foreach ") and "sta::set_power_pin_activity" in line:
            block = line.count("{") - line.count("}")
            continue
        match = SET_LINE.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate, duty = number(match.group(2)), number(match.group(3))
            if rate < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            fail(f"{path} line {count} cannot be parsed: {line[:120]!r}")
        name = match.group(1).replace("\\", "")
        if name in activity:
            fail(f"{path} line {count}: {name} is set twice")
        activity[name] = (rate, duty)
    if block is None:
        fail(f"{path}: no foreach block that applies the activity")
    if block != 0:
        fail(f"{path}: the foreach block that applies the activity is not closed")
    return activity


def pin_activity(activity, name, path):
    if name not in activity:
        fail(f"{path} holds no activity of {name}")
    return activity[name]


# Liberty

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f\n]+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>(?:[^\s(){};:,"\\\[]|\[[^\]\n]*\])+)
  | (?P<mark>[(){};:,])
''', re.S | re.X)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        values = self.attributes.get(name, [])
        return values[-1] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line} cannot be parsed: {text[position:position + 60].splitlines()[0]!r}")
        if match.lastgroup in ("word", "string", "mark"):
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    tokens.append(("end", "", line))

    def broken(index):
        fail(f"{path} line {tokens[index][2]} cannot be parsed near {tokens[index][1]!r}")

    def mark(index, value):
        return tokens[index][0] == "mark" and tokens[index][1] == value

    def statements(index, group, closed):
        while True:
            kind, value, line = tokens[index]
            if kind == "end":
                if closed:
                    broken(index)
                return index
            if mark(index, "}"):
                if not closed:
                    broken(index)
                return index + 1
            if kind != "word":
                broken(index)
            index += 1
            if mark(index, ":"):
                index += 1
                if mark(index, ";"):
                    group.attributes.setdefault(value, []).append("")
                elif tokens[index][0] in ("word", "string"):
                    group.attributes.setdefault(value, []).append(unquote(tokens[index][1]))
                    index += 1
                else:
                    broken(index)
            elif mark(index, "("):
                index += 1
                arguments = []
                while not mark(index, ")"):
                    if tokens[index][0] not in ("word", "string"):
                        broken(index)
                    arguments.append(unquote(tokens[index][1]))
                    index += 1
                    if mark(index, ","):
                        index += 1
                    elif not mark(index, ")"):
                        broken(index)
                index += 1
                if mark(index, "{"):
                    child = Group(value, arguments, line)
                    index = statements(index + 1, child, True)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(value, []).append(arguments)
            else:
                broken(index)
            if mark(index, ";"):
                index += 1

    top = Group("", [], 0)
    statements(0, top, False)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or len(top.groups) != 1:
        fail(f"{path}: not one library group")
    return libraries[0]


def library_units(library, path):
    try:
        size, unit = library.attribute("capacitive_load_unit")
        energy = float(size) * CAPACITANCE_UNITS[unit.lower()] * VOLTAGE_UNITS[library.attribute("voltage_unit")] ** 2
        leakage = POWER_UNITS[library.attribute("leakage_power_unit")]
    except (TypeError, ValueError, KeyError):
        fail(f"{path}: no capacitance, voltage or leakage power unit that the check reads")
    return energy, leakage


# boolean functions of Liberty, as nested tuples
def parse_function(text, where):
    tokens = re.findall(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        fail(f"{where}: function {text!r} cannot be parsed")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            term = ("not", primary())
        elif token == "(":
            term = either()
            if peek() != ")":
                fail(f"{where}: function {text!r} cannot be parsed")
            take()
        elif token in ("0", "1"):
            term = ("constant", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            term = ("pin", token)
        else:
            fail(f"{where}: function {text!r} cannot be parsed")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def both():
        term = primary()
        while peek() in ("&", "*"):
            take()
            term = ("and", term, primary())
        return term

    def exclusive():
        term = both()
        while peek() == "^":
            take()
            term = ("xor", term, both())
        return term

    def either():
        term = exclusive()
        while peek() in ("|", "+"):
            take()
            term = ("or", term, exclusive())
        return term

    function = either()
    if peek() is not None:
        fail(f"{where}: function {text!r} cannot be parsed")
    return function


# the chance that a function is true, with each pin independent of the others, as static power
# analysis evaluates a state condition
def independent_duty(function, duty):
    kind = function[0]
    if kind == "pin":
        return duty(function[1])
    if kind == "constant":
        return 1.0 if function[1] else 0.0
    if kind == "not":
        return 1.0 - independent_duty(function[1], duty)
    first, second = independent_duty(function[1], duty), independent_duty(function[2], duty)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first * (1 - second) + second * (1 - first)


# the state of a function that is a plain product of pins or their complements
def state_of(function):
    if function[0] == "pin":
        return {function[1]: True}
    if function[0] == "not" and function[1][0] == "pin":
        return {function[1][1]: False}
    if function[0] == "and":
        first, second = state_of(function[1]), state_of(function[2])
        if first is not None and second is not None and not set(first) & set(second):
            return {**first, **second}
    return None


def energy_of(power, where):
    energies = []
    for kind in ("rise_power", "fall_power"):
        tables = power.children(kind)
        if len(tables) != 1:
            fail(f"{where}: internal power without one {kind}")
        values = tables[0].attribute("values")
        try:
            if not isinstance(values, list):
                raise ValueError
            values = [float(value) for text in values for value in text.split(",")]
            if tables[0].names != ["scalar"] or len(values) != 1 or not math.isfinite(values[0]):
                raise ValueError
        except (TypeError, ValueError):
            fail(f"{where}: {kind} at line {tables[0].line} is no scalar energy")
        energies.append(values[0])
    if any(group.kind not in ("rise_power", "fall_power") for group in power.groups):
        fail(f"{where}: internal power at line {power.line} holds a table that the check does not read")
    return energies


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


# every pin of a cell with its direction and its internal power groups
def cell_pins(library, cell, path):
    found = [group for group in library.children("cell") if group.names == [cell]]
    if len(found) != 1:
        fail(f"{path}: no cell {cell}")
    cell_group = found[0]
    pins = []
    for group in cell_group.groups:
        if group.kind == "pin":
            members = [(group, group.attribute("direction"))]
        elif group.kind in ("bus", "bundle"):
            if group.children("internal_power"):
                fail(f"{path} line {group.line}: internal power of a whole {group.kind} is not read")
            members = [(pin, pin.attribute("direction") or group.attribute("direction"))
                       for pin in group.children("pin")]
        else:
            continue
        for pin, direction in members:
            for name in pin.names:
                pins.append((name, direction, pin.children("internal_power")))
    if cell_group.children("leakage_power"):
        fail(f"{path}: leakage by state is not read")
    leakage = cell_group.attribute("cell_leakage_power")
    try:
        leakage = float(leakage)
    except (TypeError, ValueError):
        fail(f"{path}: cell {cell} has no cell_leakage_power")
    return pins, leakage


def array_model(cell, path):
    library = parse_liberty(path)
    energy_unit, leakage_unit = library_units(library, path)
    pins, leakage = cell_pins(library, cell, path)
    model = {"leakage_w": leakage * leakage_unit, "clock": {}, "other": []}
    for name, direction, powers in pins:
        for power in powers:
            where = f"{path} pin {name} line {power.line}"
            rise, fall = energy_of(power, where)
            when = power.attribute("when")
            function = parse_function(when, where) if when is not None else None
            if name == CLOCK:
                state = state_of(function) if function else None
                if state is None or set(state) != set(ENABLES):
                    fail(f"{where}: a state of {CLOCK} that is not one of {', '.join(ENABLES)} and their complements")
                key = tuple(state[pin] for pin in ENABLES)
                if key in model["clock"]:
                    fail(f"{where}: state {when!r} of {CLOCK} appears twice")
                model["clock"][key] = (function, (rise + fall) * energy_unit)
            elif rise or fall:
                if direction != "input":
                    fail(f"{where}: internal power of an {direction or 'undirected'} pin is not read")
                model["other"].append((bits(name), function, (rise + fall) * energy_unit))
    for key in ((men, wen, ren) for men in (False, True) for wen in (False, True) for ren in (False, True)):
        if key not in model["clock"]:
            state = " & ".join(pin if high else f"!{pin}" for pin, high in zip(ENABLES, key))
            fail(f"{path}: no internal power of {CLOCK} in state {state}")
    return model


def energy_in(model, state):
    return model["clock"][tuple(state[pin] for pin in ENABLES)][1]


# One toggle of a pin draws the mean of its rise and fall energies, as the sign-off takes it, times
# the chance of the pin's condition.
def toggle_power(function, energy, rate, duty):
    return energy / 2 * (independent_duty(function, duty) if function else 1.0) * rate


def main():
    parser = argparse.ArgumentParser(description="chip power with the arrays' clock pins taken per access")
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power check")
    parser.add_argument("--array-libs", required=True, help="folder of the arrays' Liberty files")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--limit", required=True, help="limit of the chip's power in mW")
    parser.add_argument("--report", help="report.json, by default beside the instances or one folder up")
    options = parser.parse_args()
    try:
        limit = number(options.limit)
    except ValueError:
        fail(f"limit {options.limit!r} is no number")

    instances = read_instances(options.instances)
    power_mw, report_path = report_power(options.report, options.instances)
    total_mw = sum(powers[4] for powers in instances.values()) * 1e3
    if abs(total_mw - power_mw) > 0.0005:
        fail(f"{options.instances} sums to {total_mw:.4f} mW, and {report_path} gives {power_mw:.4f} mW")
    activity = read_activity(options.activity)
    hertz = pin_activity(activity, "clk", options.activity)[0] / 2

    arrays = {}
    for name, (cell, *_) in sorted(instances.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        labels = [label for prefix, label in ARRAYS if name.startswith(prefix)]
        if not labels:
            fail(f"{options.instances}: array {name} ({cell}) is none of the design's arrays")
        if labels[0] in arrays:
            fail(f"{options.instances}: two arrays for the {labels[0]}")
        arrays[labels[0]] = name
    for _, label in ARRAYS:
        if label not in arrays:
            fail(f"{options.instances} holds no {label}")

    models = {}
    split_rows, access_rows = [], []
    sums = {"reported": 0.0, "clock": 0.0, "access": 0.0}
    for _, label in ARRAYS:
        name = arrays[label]
        cell, internal_w, switching_w, leakage_w, total_w = instances[name]
        path = os.path.join(options.array_libs, f"{cell}_{options.corner}.lib")
        if path not in models:
            models[path] = array_model(cell, path)
        model = models[path]

        def duty(pin):
            return pin_activity(activity, f"{name}.{pin}", options.activity)[1]

        clock_rate = pin_activity(activity, f"{name}.{CLOCK}", options.activity)[0]
        clock_w = sum(toggle_power(function, energy, clock_rate, duty) for function, energy in model["clock"].values())
        other_w = sum(toggle_power(function, energy, pin_activity(activity, f"{name}.{bit}", options.activity)[0], duty)
                      for names, function, energy in model["other"] for bit in names)
        unexplained_w = total_w - clock_w - other_w - switching_w - model["leakage_w"]
        if abs(unexplained_w) > 1e-4 * abs(total_w) + 1e-12:
            fail(f"{label}: {total_w * 1e3:.6f} mW reported, and the Liberty with the activity gives "
                 f"{(total_w - unexplained_w) * 1e3:.6f} mW, so the clock pin's part is not known")
        split_rows.append([label, f"{total_w * 1e3:.3f}", f"{internal_w * 1e3:.3f}", f"{clock_w * 1e3:.3f}",
                           f"{other_w * 1e3:.3f}", f"{switching_w * 1e3:.3f}", f"{model['leakage_w'] * 1e3:.4f}",
                           f"{unexplained_w * 1e6:.4f}"])

        reads, writes, enabled = duty("A_REN"), duty("A_WEN"), duty("A_MEN")
        if reads + writes > enabled + 1e-3:
            fail(f"{label}: A_REN and A_WEN are high for more of the time than A_MEN, so reads and writes "
                 "cannot be counted from their duties")
        read_j, write_j = energy_in(model, READ_STATE), energy_in(model, WRITE_STATE)
        access_w = (reads * read_j + writes * write_j) * hertz
        access_rows.append([label, f"{reads:.4f}", f"{writes:.4f}", f"{read_j * 1e12:.2f}", f"{write_j * 1e12:.2f}",
                            f"{total_w * 1e3:.3f}", f"{clock_w * 1e3:.3f}", f"{access_w * 1e3:.3f}",
                            f"{(access_w - clock_w) * 1e3:+.3f}"])
        sums["reported"] += total_w * 1e3
        sums["clock"] += clock_w * 1e3
        sums["access"] += access_w * 1e3

    print(plain_table("Array power as reported", [["array", "reported mW", "internal mW", "clock pin mW",
                                                   "other pins mW", "switching mW", "leakage mW",
                                                   "unexplained uW"]] + split_rows))
    print()
    access_rows.append(["total", "", "", "", "", f"{sums['reported']:.3f}", f"{sums['clock']:.3f}",
                        f"{sums['access']:.3f}", f"{sums['access'] - sums['clock']:+.3f}"])
    print(plain_table(f"Array accesses at {hertz / 1e6:.2f} MHz", [["array", "reads/cycle", "writes/cycle",
                                                                    "read pJ", "write pJ", "reported mW",
                                                                    "clock pin mW", "per access mW",
                                                                    "difference mW"]] + access_rows))
    print()
    chip_mw = total_mw - sums["clock"] + sums["access"]
    print(f"sign-off power {total_mw:.3f} mW, of which {sums['clock']:.3f} mW in the arrays' clock pins")
    print(f"chip power with the arrays' clock pins per access: {chip_mw:.3f} mW")
    if chip_mw > limit:
        fail(f"{chip_mw:.3f} mW, above the limit of {options.limit} mW")
    print(f"PASS power_per_access: {chip_mw:.3f} mW (limit {options.limit} mW)")


if __name__ == "__main__":
    main()
