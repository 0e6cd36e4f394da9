"""Worst drop of the supply check's peak run on the cells near each group of rail ends beside the
arrays, for the layouts whose ir_drop folders are given. A figure of the run records, not a check.

usage: rail_end_drops.py NAME=CHECKS_DIR/ir_drop [NAME=...]"""

import csv
import sys

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
REACH = 60.0

# net, the side on which the rails end, the x of their ends and the span of their heights, in um
GROUPS = [
    ("east of the tag arrays", "VDD", "west", 1663.20, 1680.0, 2000.0),
    ("east of the checkpoint array", "VDD", "west", 1656.00, 1010.0, 1120.0),
    ("east of the parity arrays", "VSS", "west", 1206.24, 0.0, 2600.0),
    ("west of the checkpoint array", "VSS", "east", 831.36, 1010.0, 1115.0),
    ("west of the way 1 arrays", "VDD", "west", 2030.88, 0.0, 2600.0),
    ("east of the parity arrays, over", "VSS", "east", 929.28, 0.0, 2600.0),
]


def drops(folder, net):
    rows = []
    try:
        with open(f"{folder}/{net}.peak.voltage.csv") as table:
            for row in csv.DictReader(table):
                rows.append((float(row["X location"]), float(row["Y location"]),
                             abs(float(row["Voltage"]) - SUPPLY[net]) * 1000.0, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"rail_end_drops: cannot read {folder}: {error}")
    if not rows:
        sys.exit(f"rail_end_drops: no cells in {folder}/{net}.peak.voltage.csv")
    return rows


def main():
    layouts = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not layouts or any(len(layout) != 2 for layout in layouts):
        sys.exit(__doc__)
    cache = {}
    print("group, net, " + ", ".join(f"{name} worst mV (cell)" for name, _ in layouts))
    for title, net, side, end, low, high in GROUPS:
        figures = []
        for name, folder in layouts:
            rows = cache.setdefault((folder, net), drops(folder, net))
            near = [row for row in rows if low <= row[1] <= high
                    and (end <= row[0] <= end + REACH if side == "west" else end - REACH <= row[0] <= end)]
            if not near:
                sys.exit(f"rail_end_drops: no cell of {net} near the ends at x {end} in {folder}")
            worst = max(near, key=lambda row: row[2])
            figures.append(f"{worst[2]:.2f} ({worst[3]})")
        print(f"{title}, {net}, " + ", ".join(figures))


main()
