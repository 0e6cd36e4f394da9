#!/usr/bin/env python3

import argparse
import re
import sys

PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "IO_BOND_"

# sides clockwise from the south-west corner, each with the key that orders its pads clockwise
SIDES = [
    ("west", lambda x, y: y),
    ("north", lambda x, y: x),
    ("east", lambda x, y: -y),
    ("south", lambda x, y: -x),
]

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

FUNCTIONS = {
    "clk": "core clock, and the scan clock in test mode",
    "rst_n": "chip reset, active low",
    "irq": "external interrupt, active high",
    "err": "sticky error status",
    "test_mode": "test mode select",
    "scan_en": "scan shift enable",
    "spi_sck": "SPI clock",
    "spi_cs_n": "SPI chip select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "bus_clk": "forwarded bus clock",
    "bus_cs_n": "memory select, active low",
    "bus_we_n": "write enable, active low",
    "bus_oe_n": "output enable of the memory, active low",
    "bus_addr": "word address bit {bit}",
    "bus_data": "data bit {bit}",
    "bus_ecc": "check bit {bit}",
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "pad ring supply",
    "IOVSS": "pad ring ground",
}

# the scan chains share the low bus pins in test mode
SCAN_ROLES = {"bus_data": "scan in of chain {bit}", "bus_addr": "scan out of chain {bit}"}
SCAN_CHAINS = 4


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"pinout: the DEF has no {name} section")
        found[name] = match.group(1)
    return found


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / unit for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    parts = sections(text)

    pads = {}
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        if match and match.group(2).startswith(PAD_PREFIX):
            name, master, x, y, orient = match.groups()
            pads[name] = {"master": master, "origin": (int(x) / unit, int(y) / unit), "orient": orient}

    ports = {}
    for statement in statements(parts["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        places = [(int(x) / unit, int(y) / unit)
                  for x, y in re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)]
        ports[name] = {"direction": direction.group(1) if direction else "",
                       "use": use.group(1) if use else "SIGNAL", "places": places}

    pad_nets = {}
    for statement in statements(parts["SPECIALNETS"]) + statements(parts["NETS"]):
        net = statement.split()[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if instance == "PIN" or pin != "pad":
                continue
            if instance.startswith(BOND_PREFIX):
                instance = instance[len(BOND_PREFIX):]
            if instance in pads:
                pad_nets[instance] = net
    return die, pads, ports, pad_nets


def side_of(die, point):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def function_of(port):
    match = re.match(r"(\w+)\[(\d+)\]$", port)
    base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    text = FUNCTIONS[base].format(bit=bit)
    if base in SCAN_ROLES and bit < SCAN_CHAINS:
        text += ", " + SCAN_ROLES[base].format(bit=bit)
    return text


def rows_of(die, pads, ports, pad_nets):
    rows = {side: [] for side, _ in SIDES}
    for name, pad in pads.items():
        if name not in pad_nets:
            sys.exit(f"pinout: pad {name} is on no net")
        port = ports.get(pad_nets[name])
        if port is None or not port["places"]:
            sys.exit(f"pinout: pad {name} reaches no placed pin")

        # the pin of a supply net nearest the pad is its own bond pad
        origin = pad["origin"]
        place = min(port["places"], key=lambda p: (p[0] - origin[0]) ** 2 + (p[1] - origin[1]) ** 2)
        if port["use"] == "POWER":
            direction = "supply"
        elif port["use"] == "GROUND":
            direction = "ground"
        else:
            direction = DIRECTIONS.get(port["direction"], port["direction"].lower())
        side = side_of(die, place)
        rows[side].append({"pad": name, "master": pad["master"], "port": pad_nets[name],
                           "direction": direction, "function": function_of(pad_nets[name]),
                           "place": place, "orient": pad["orient"]})

    for side, key in SIDES:
        rows[side].sort(key=lambda row: key(*row["place"]))
        orients = {row["orient"] for row in rows[side]}
        if len(orients) > 1:
            sys.exit(f"pinout: the {side} side mixes orientations {sorted(orients)}")
    return rows


def table(rows):
    header = ["Side", "No.", "Pin", "Pad", "Pad cell", "Dir", "Function", "X (um)", "Y (um)"]
    lines = []
    for side, _ in SIDES:
        for number, row in enumerate(rows[side], 1):
            lines.append([side, str(number), f"``{row['port']}``", row["pad"], row["master"],
                          row["direction"], row["function"], f"{row['place'][0]:.1f}",
                          f"{row['place'][1]:.1f}"])
    widths = [max(len(item) for item in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append(" ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="pad table of a placed pad ring, in reStructuredText")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    die, pads, ports, pad_nets = read_def(arguments.def_file)
    rows = rows_of(die, pads, ports, pad_nets)
    print(table(rows))

    counts = ", ".join(f"{side} {len(rows[side])}" for side, _ in SIDES)
    orients = ", ".join(f"{side} {rows[side][0]['orient']}" for side, _ in SIDES if rows[side])
    print(f"{len(pads)} pads ({counts}), orientations {orients}", file=sys.stderr)


if __name__ == "__main__":
    main()
