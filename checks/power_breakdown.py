#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

sys.setrecursionlimit(100000)

ARRAYS = [
    ("u_core.u_memsys.u_icache.u_way0.", "I-cache way 0 array"),
    ("u_core.u_memsys.u_icache.u_way1.", "I-cache way 1 array"),
    ("u_core.u_memsys.u_icache.u_tag.", "I-cache tag array"),
    ("u_core.u_memsys.u_icache.u_parity.", "I-cache parity array"),
    ("u_core.u_memsys.u_dcache.u_way0.", "D-cache way 0 array"),
    ("u_core.u_memsys.u_dcache.u_way1.", "D-cache way 1 array"),
    ("u_core.u_memsys.u_dcache.u_tag.", "D-cache tag array"),
    ("u_core.u_memsys.u_dcache.u_parity.", "D-cache parity array"),
    ("u_core.u_cpu.u_recovery.u_checkpoint.", "checkpoint array"),
]

UNIT_PREFIXES = [
    ("u_core.u_memsys.u_icache.", "I-cache"),
    ("u_core.u_memsys.u_dcache.", "D-cache"),
    ("u_core.u_cpu.u_regfile.", "register file"),
    ("u_core.u_cpu.u_commit.", "commit stage"),
    ("u_core.u_cpu.u_csr.", "CSR"),
    ("u_core.u_cpu.u_execute.", "execute and multiply/divide"),
    ("u_core.u_cpu.u_fetch.", "fetch and decode"),
    ("u_core.u_cpu.u_decode.", "fetch and decode"),
    ("u_core.u_cpu.u_memory.", "memory stage"),
    ("u_core.u_cpu.u_recovery.", "recovery"),
    ("u_core.u_memsys.u_bus.", "bus unit and store buffer"),
    ("u_core.u_memsys.u_store_buffer.", "bus unit and store buffer"),
    ("u_core.u_memsys.u_events.", "bus unit and store buffer"),
    ("u_core.u_spi.", "SPI and registers"),
    ("u_core.u_regs.", "SPI and registers"),
    ("u_core.u_bist.", "BIST and scan"),
    ("u_core.u_scan_mux_", "BIST and scan"),
    ("u_core.u_resets.", "resets and clocks"),
    ("u_core.u_clocks.", "resets and clocks"),
    ("u_core.u_sync_irq.", "resets and clocks"),
]

PADS = "top-level pads"
PHYSICAL = "fill and antenna cells"
UNITS = [name for _, name in ARRAYS] + list(dict.fromkeys(name for _, name in UNIT_PREFIXES)) + [PADS, PHYSICAL]

KINDS = ["arrays", "clock tree (buffers and gates)", "array-output registers", "pipeline and other registers",
         "parity trees and voters", "repair buffers", "other logic", "pads other than bus_clk", "bus_clk pad", PHYSICAL]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "A_BIST_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
PHYSICAL_CELL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|Filler\d+|antennanp)$")
PAD_CELL = re.compile(r"sg13g2_(IOPad\w+|Corner)$|bondpad_")
BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
XOR_CELL = re.compile(r"sg13g2_x(n)?or\d_\d+$")
REPAIR_NAME = re.compile(r"(eco_)?(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|hold)\d+$")
TREE_NAME = re.compile(r"(clkbuf_|eco_tree_buffer_)")


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def read_instances(path):
    instances = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: no header line of instance, cell and the four powers")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            powers = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in powers):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} cannot be parsed: {line[:120]!r}")
        if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
            fail(f"{path} line {number}: the three powers do not add up to total_w")
        if fields[0] in instances:
            fail(f"{path} line {number}: instance {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], powers[3])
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
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"]), path
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"{path} holds no figure power_mw")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [name.strip().lstrip("\\").strip() for name in text.split(",") if name.strip()]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for part in text.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_names(nets) for pin, nets in connection.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                if pin == "pad":
                    continue
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.sinks[net].append((name, pin))
        self.find_clock_tree()
        self.find_macro_outputs()

    def cell(self, name):
        return self.instances[name][0] if name in self.instances else self.cells[name][0]

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.cells[name][1].items()
                if pin not in OUTPUT_PINS and pin != "pad" for net in nets]

    def is_register(self, name):
        pins = self.cells.get(name, ("", {}))[1]
        return "Q" in pins and "CLK" in pins

    def is_macro(self, name):
        return "A_DOUT" in self.cells.get(name, ("", {}))[1]

    def transparent(self, name):
        cell = self.cell(name)
        return bool(BUFFER_CELL.match(cell)) or (bool(INVERTER_CELL.match(cell)) and
                                                 bool(REPAIR_NAME.match(name) or TREE_NAME.match(name)))

    # clock tree, traced back from the clock pins
    def find_clock_tree(self):
        self.clock_tree = set()
        nets = [net for name, (_, pins) in self.cells.items() for pin, found in pins.items()
                if pin in CLOCK_PINS for net in found]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None or name in self.clock_tree:
                continue
            cell, pins = self.cells[name]
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                nets += pins.get("A", [])
            elif "GCLK" in pins:
                nets += pins.get("CLK", [])
            elif re.match(r"sg13g2_mux2_\d+$", cell):
                nets += pins.get("A0", []) + pins.get("A1", [])
            else:
                continue
            self.clock_tree.add(name)

        # buffers on clock nets that reach no clock pin, such as a forwarded clock
        nets = [net for name in self.clock_tree for net in self.outputs(name)]
        while nets:
            for sink, _ in self.sinks[nets.pop()]:
                cell = self.cells[sink][0]
                if sink not in self.clock_tree and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                    self.clock_tree.add(sink)
                    nets += self.outputs(sink)
        self.clock_leaves = {}
        for name in self.clock_tree:
            clocked = [sink for net in self.outputs(name) for sink, pin in self.sinks[net]
                       if pin in CLOCK_PINS and sink not in self.clock_tree and "GCLK" not in self.cells[sink][1]]
            if clocked:
                self.clock_leaves[name] = clocked

    # registers loaded from A_DOUT through at most three levels of logic, the arrays' own BIST
    # comparators aside
    def find_macro_outputs(self):
        self.macro_loaded = set()
        for name in self.cells:
            if not self.is_register(name) or any(name.startswith(prefix) for prefix, _ in ARRAYS):
                continue
            nets = [(net, 0) for net in self.cells[name][1].get("D", [])]
            seen = set()
            while nets:
                net, depth = nets.pop()
                driver = self.driver.get(net)
                if driver is None or driver in seen or driver not in self.cells:
                    continue
                seen.add(driver)
                if self.is_macro(driver):
                    self.macro_loaded.add(name)
                    break
                if self.is_register(driver) or driver in self.clock_tree or PAD_CELL.match(self.cells[driver][0]):
                    continue
                step = 0 if self.transparent(driver) else 1
                if depth + step <= 3:
                    nets += [(ahead, depth + step) for ahead in self.inputs(driver)]

    # the cell that drives a net, past buffers
    def root(self, net):
        name = self.driver.get(net)
        for _ in range(1000):
            if name is None or not self.transparent(name) or name in self.clock_tree:
                return name
            ahead = self.inputs(name)
            name = self.driver.get(ahead[0]) if ahead else None
        return name

    # the cells that a net reaches, past buffers
    def leaves(self, net):
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in self.sinks[net]:
                if self.transparent(sink) and sink not in self.clock_tree:
                    nets += self.outputs(sink)
                else:
                    found.append(sink)
        return found


def fixed_unit(name, cell):
    if PHYSICAL_CELL.match(cell) or name.startswith(("FILLER_", "ANTENNA_", "eco_ANTENNA_", "TAP_", "PHY_")):
        return PHYSICAL
    if PAD_CELL.match(cell) or name.startswith(("u_pad_", "IO_BOND_", "IO_FILL_", "IO_CORNER_")):
        return PADS
    if cell.startswith("RM_IHPSG13"):
        for prefix, unit in ARRAYS:
            if name.startswith(prefix):
                return unit
        return None
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def vote_unit(unit):
    for prefix, array in ARRAYS:
        if unit == array:
            return fixed_unit(prefix, "")
    return unit


def majority(votes):
    if not votes:
        return None
    return max(sorted(votes), key=lambda unit: votes[unit])


def units_of(design):
    units = {}
    for name, (cell, _) in design.instances.items():
        unit = fixed_unit(name, cell)
        if unit is not None:
            units[name] = unit
    for name in design.clock_tree:
        if name in units:
            continue
        clocked = design.clock_leaves.get(name)
        units[name] = majority(collections.Counter(vote_unit(units.get(sink)) for sink in clocked
                                                   if units.get(sink))) if clocked else None
        units[name] = units[name] or "resets and clocks"

    # logic and buffers without a unit in their names, by the units around them
    loose = sorted(name for name in design.cells if name not in units and not design.transparent(name))
    neighbours = {}
    for name in loose:
        around = [design.root(net) for net in design.inputs(name)]
        around += [sink for net in design.outputs(name) for sink in design.leaves(net)]
        neighbours[name] = [other for other in around if other and other not in design.clock_tree]
    for sweep in range(40):
        changed = False
        for name in loose:
            votes = collections.Counter()
            for other in neighbours[name]:
                unit = units.get(other)
                if unit is not None and unit not in (PADS, PHYSICAL):
                    votes[vote_unit(unit)] += 1
            if not votes:
                votes = collections.Counter(units.get(other) for other in neighbours[name] if units.get(other))
            unit = majority(votes)
            if unit is not None and units.get(name) != unit and (sweep < 30 or name not in units):
                units[name] = unit
                changed = True
        if not changed:
            break

    for name in sorted(design.cells):
        if name in units or not design.transparent(name):
            continue
        root = design.root(design.inputs(name)[0]) if design.inputs(name) else None
        unit = units.get(root) if root else None
        if unit in (None, PADS):
            leaves = [sink for net in design.outputs(name) for sink in design.leaves(net)]
            unit = majority(collections.Counter(vote_unit(units[sink]) for sink in leaves
                                                if units.get(sink) not in (None, PADS))) or unit
        if unit is not None:
            units[name] = vote_unit(unit) if unit != PADS else unit
    return units


def register_group(name):
    name = name.split("$")[0]
    match = re.match(r"(.*)\.copy[012]_q(\[\d+\])?$", name)
    if match:
        return "voter", match.group(1) + (match.group(2) or "")
    match = re.match(r"(.*)\.(q|q_parity)(\[\d+\])?$", name)
    if match:
        return "parity", match.group(1)
    match = re.match(r"(.*u_regfile)\.(words\[(\d+)\]\[\d+\]|parity\[(\d+)\])$", name)
    if match:
        return "parity", match.group(1) + ".word" + (match.group(3) or match.group(4))
    return None


def checkers_of(design):
    fanin = {}

    def sources(name):
        if name in fanin:
            return fanin[name]
        fanin[name] = None
        found = set()
        for net in design.inputs(name):
            driver = design.driver.get(net)
            if driver is None:
                continue
            if design.is_register(driver):
                found.add(register_group(driver))
            elif design.is_macro(driver) or driver in design.clock_tree or PAD_CELL.match(design.cells[driver][0]):
                found.add(None)
            else:
                ahead = sources(driver)
                found |= ahead if ahead is not None else {None}
            if len(found) > 1:
                break
        fanin[name] = found
        return found

    checkers = set()

    def parity_fed(name):
        return all(design.driver.get(net) in checkers for net in design.inputs(name))

    logic = [name for name in design.cells if not design.is_register(name) and not design.is_macro(name)
             and name not in design.clock_tree and not PAD_CELL.match(design.cells[name][0])]
    for name in logic:
        sources(name)
    for _ in range(20):
        grown = False
        for name in logic:
            found = fanin.get(name)
            if name in checkers or not found or len(found) != 1 or None in found:
                continue
            kind, _ = next(iter(found))
            cell = design.cells[name][0]
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                continue
            if kind == "voter" or XOR_CELL.match(cell) or parity_fed(name):
                checkers.add(name)
                grown = True
        if not grown:
            break
    return checkers


def kinds_of(design, units):
    checkers = checkers_of(design)
    kinds = {}
    for name, (cell, _) in design.instances.items():
        unit = units.get(name)
        if unit == PHYSICAL:
            kind = PHYSICAL
        elif unit == PADS:
            kind = "bus_clk pad" if name in ("u_pad_bus_clk", "IO_BOND_u_pad_bus_clk") else "pads other than bus_clk"
        elif cell.startswith("RM_IHPSG13"):
            kind = "arrays"
        elif name not in design.cells:
            kind = None
        elif name in design.clock_tree or "GCLK" in design.cells[name][1]:
            kind = "clock tree (buffers and gates)"
        elif design.is_register(name):
            kind = "array-output registers" if name in design.macro_loaded else "pipeline and other registers"
        elif name in checkers:
            kind = "parity trees and voters"
        elif REPAIR_NAME.match(name) or TREE_NAME.match(name):
            kind = "repair buffers" if design.transparent(name) else "other logic"
        else:
            kind = "other logic"
        kinds[name] = kind
    return kinds


def breakdown(instances_path, netlist_path, report_path):
    instances = read_instances(instances_path)
    power_mw, report_path = report_power(report_path, instances_path)
    design = Design(instances, read_netlist(netlist_path))
    units = units_of(design)
    kinds = kinds_of(design, units)
    by_unit = collections.Counter()
    by_kind = collections.Counter()
    missing = []
    for name, (cell, total_w) in instances.items():
        if units.get(name) is None or kinds.get(name) is None:
            missing.append(f"{name} ({cell})")
            continue
        by_unit[units[name]] += total_w * 1e3
        by_kind[kinds[name]] += total_w * 1e3
    if missing:
        fail(f"{len(missing)} instances of {instances_path} are not classified, for example {', '.join(missing[:5])}")
    for table in (by_unit, by_kind):
        if abs(sum(table.values()) - power_mw) > 0.0005:
            fail(f"{instances_path} sums to {sum(table.values()):.4f} mW, and {report_path} gives {power_mw:.4f} mW")
    return by_unit, by_kind, power_mw


def read_activity(path):
    activity = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name, rate, duty in re.findall(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', text):
        activity[name.replace("\\", "")] = (float(rate), float(duty))
    if "clk" not in activity:
        fail(f"{path} holds no activity of clk")
    return activity


def clock_energies(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = text.find("pin(A_CLK)")
    end = text.find("bus(", start)
    found = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)\s*\)',
                       text[start:end])
    energies = {frozenset(re.sub(r"\s", "", when).split("&")): float(value) for when, value in found}
    if start < 0 or len(energies) != 8:
        fail(f"{path}: no energies of A_CLK for the eight states of A_MEN, A_WEN and A_REN")
    return energies


# Energy per cycle of an array from its enables. The exact figure takes reads and writes as the
# fractions of cycles with A_REN or A_WEN high, which exclude each other in the design. Static
# timing weighs each state of the Liberty as if the three enables were independent.
def accesses(instances, activity_path, library_dir):
    activity = read_activity(activity_path)
    hertz = activity["clk"][0] / 2
    rows = []
    for name, (cell, total_w) in sorted(instances.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        energies = clock_energies(os.path.join(library_dir, f"{cell}_typ_1p20V_25C.lib"))
        duty = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            if f"{name}.{pin}" not in activity:
                fail(f"{activity_path} holds no activity of {name}.{pin}")
            duty[pin] = activity[f"{name}.{pin}"][1]
        reads, writes = duty["A_REN"], duty["A_WEN"]
        read_pj = energies[frozenset(("A_MEN", "!A_WEN", "A_REN"))]
        write_pj = energies[frozenset(("A_MEN", "A_WEN", "!A_REN"))]
        independent = 0.0
        for state, energy in energies.items():
            chance = 1.0
            for term in state:
                chance *= 1 - duty[term[1:]] if term.startswith("!") else duty[term]
            independent += chance * energy
        rows.append([fixed_unit(name, cell), f"{reads:.4f}", f"{writes:.4f}", f"{read_pj:.2f}", f"{write_pj:.2f}",
                     f"{(reads * read_pj + writes * write_pj) * hertz * 1e-9:.3f}",
                     f"{independent * hertz * 1e-9:.3f}", f"{total_w * 1e3:.3f}"])
    heading = ["array", "reads/cycle", "writes/cycle", "read pJ", "write pJ", "per cycle mW", "independent mW",
               "reported mW"]
    return plain_table(f"Array accesses at {hertz / 1e6:.2f} MHz", [heading] + rows)


def plain_table(title, cells):
    widths = [max(len(line[index]) for line in cells) for index in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    for index, line in enumerate(cells):
        text = "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(line, widths)))
        lines.append(text.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def table(title, rows, columns):
    cells = [["row"] + [heading for heading, _ in columns]]
    for row in rows:
        cells.append([row] + [f"{values.get(row, 0.0):.3f}" for _, values in columns])
    cells.append(["total"] + [f"{sum(values.values()):.3f}" for _, values in columns])
    return plain_table(title, cells)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and by kind of cell")
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="report.json, by default beside the instances or one folder up")
    parser.add_argument("--base", help="instances.tsv of the run to compare with")
    parser.add_argument("--base-netlist")
    parser.add_argument("--base-report")
    parser.add_argument("--activity", help="activity.tcl of the power check, for the table of array accesses")
    parser.add_argument("--array-libs", help="folder of the arrays' Liberty files, for the table of array accesses")
    options = parser.parse_args()

    after_unit, after_kind, after_mw = breakdown(options.instances, options.netlist, options.report)
    if options.base:
        if not options.base_netlist:
            fail("--base needs --base-netlist")
        before_unit, before_kind, before_mw = breakdown(options.base, options.base_netlist, options.base_report)
        unit_columns = [("before mW", before_unit), ("after mW", after_unit),
                        ("difference mW", {row: after_unit[row] - before_unit[row] for row in UNITS})]
        kind_columns = [("before mW", before_kind), ("after mW", after_kind),
                        ("difference mW", {row: after_kind[row] - before_kind[row] for row in KINDS})]
    else:
        unit_columns = [("power mW", after_unit)]
        kind_columns = [("power mW", after_kind)]
    print(table("Power by unit", UNITS, unit_columns))
    print()
    print(table("Power by kind", KINDS, kind_columns))
    print()
    if options.activity:
        if not options.array_libs:
            fail("--activity needs --array-libs")
        print(accesses(read_instances(options.instances), options.activity, options.array_libs))
        print()
    if options.base:
        print(f"PASS power_breakdown: {before_mw:.3f} mW before, {after_mw:.3f} mW after, every instance in one row of each table")
    else:
        print(f"PASS power_breakdown: {after_mw:.3f} mW, every instance in one row of each table")


if __name__ == "__main__":
    main()
