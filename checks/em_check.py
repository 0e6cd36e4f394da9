#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

LIMIT_SHARE = 0.5
NETS = ("VDD", "VSS")
BIN_UM = 20.0


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} em: {text}")
    sys.exit(0 if ok else 1)


def read_lef(path):
    """Routing and cut layers in order, each with its type and DC limit (mA per um of width, or per cut)."""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("LAYER ") and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current is not None and words[:1] == ["TYPE"]:
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                current["limit"] = float(words[2].rstrip(";"))
            elif current is not None and words[:2] == ["END", current["name"]]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
    return layers


class Shapes:
    """The supply wires and vias of one net, found by layer and place."""

    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        with open(path) as stream:
            for row in csv.DictReader(stream):
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                table = self.wires if row["kind"] == "wire" else self.vias
                for key in self.bins(box):
                    table[row["layer"]][key].append((box, int(row["cuts"])))

    @staticmethod
    def bins(box):
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
            for j in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
                yield (i, j)

    @staticmethod
    def inside(box, x, y, margin=1e-3):
        return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin

    def near(self, table, layer, x, y):
        return table[layer].get((math.floor(x / BIN_UM), math.floor(y / BIN_UM)), [])

    def width(self, layer, a, b):
        """Width across the segment from a to b of the widest wire that holds it, or None."""
        along_x = abs(b[0] - a[0]) >= abs(b[1] - a[1])
        widths = [(box[3] - box[1]) if along_x else (box[2] - box[0])
                  for box, _ in self.near(self.wires, layer, *a)
                  if self.inside(box, *a) and self.inside(box, *b)]
        return max(widths) if widths else None

    def cuts(self, cut_layer, x, y):
        """Cuts of the via on that cut layer at a point, or None."""
        counts = [cuts for box, cuts in self.near(self.vias, cut_layer, x, y) if self.inside(box, x, y)]
        return max(counts) if counts else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--grid", required=True, help="folder of the power grid run")
    parser.add_argument("--grid-log", required=True)
    parser.add_argument("--grid-status", type=int, default=0)
    arguments = parser.parse_args()

    try:
        with open(arguments.grid_log) as stream:
            log = stream.read()
    except OSError:
        verdict(False, f"no log of the power grid run ({arguments.grid_log})")
    if "layout routed:" not in log or re.search(r"^FAIL ir_drop: (no |cannot |analyze_power_grid)", log, re.M):
        verdict(False, f"the power grid run gave no currents (see {arguments.grid_log})")
    routed = "layout routed: yes" in log
    peak = re.search(r"^peak load: (\S+) run, (\S+ mW) at the (.+)$", log, re.M)
    scales = {run: float(value) for run, value in re.findall(r"^scale (\S+) (\S+)$", log, re.M)}
    if not peak or not scales:
        failure = re.search(r"^FAIL ir_drop: (.+)$", log, re.M)
        reason = f", because {failure.group(1)}" if failure else ""
        verdict(False, f"the power grid run gave no peak power{reason} (see {arguments.grid_log})")

    layers = read_lef(arguments.lef)
    order = [layer["name"] for layer in layers]
    limits = {layer["name"]: layer["limit"] for layer in layers}
    kinds = {layer["name"]: layer["type"] for layer in layers}

    def cut_between(first, second):
        low, high = sorted((order.index(first), order.index(second)))
        between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
        return between[0] if len(between) == 1 else None

    worst = {}
    skipped = 0
    for net in NETS:
        try:
            shapes = Shapes(f"{arguments.grid}/{net}.shapes.csv")
        except OSError as error:
            verdict(False, f"no shapes of {net}: {error}")
        for run, scale in scales.items():
            report = f"{arguments.grid}/{net}.{run}.current.csv"
            try:
                stream = open(report)
            except OSError:
                verdict(False, f"no currents of {net} under the {run} run in {arguments.grid}")
            with stream:
                rows = list(csv.DictReader(stream))
            for row in rows:
                first, second = row["Node0 Layer"], row["Node1 Layer"]
                a = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                b = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                amperes = abs(float(row["Current"]))
                if first == second:
                    width = shapes.width(first, a, b)
                    if width is None or limits.get(first) is None:
                        skipped += 1
                        continue
                    layer, capacity, size = first, limits[first] * width, f"{width:g} um wide"
                else:
                    layer = cut_between(first, second)
                    cuts = shapes.cuts(layer, *a) if layer else None
                    if cuts is None or limits.get(layer) is None:
                        skipped += 1
                        continue
                    capacity, size = limits[layer] * cuts, f"{cuts} cuts"
                ratio = scale * amperes * 1e3 / capacity
                if ratio > worst.get(net, (0.0,))[0]:
                    worst[net] = (ratio, layer, size, amperes, a, run)

    if not worst:
        verdict(False, "no supply wire or via matched the currents")
    lines = []
    for net, (ratio, layer, size, amperes, (x, y), run) in sorted(worst.items()):
        line = (f"{net}: {100 * ratio:.1f}% of the DC limit on {layer} ({size}) at ({x:g}, {y:g}), "
                f"{1e3 * amperes:.2f} mA under the {run} run, scaled by {scales[run]:.3f}")
        print(line)
        lines.append(f"{net} {100 * ratio:.1f}%")
    print(f"{skipped} pieces inside the pins of cells, pads and arrays left out")

    worst_ratio = max(entry[0] for entry in worst.values())
    figures = (f"worst {', '.join(lines)} of the limit at {scales.get(peak.group(1), 0.0):g} times the peak current, "
               f"the {peak.group(1)} run at "
               f"{peak.group(2)} at the {peak.group(3)}, with the currents of every run scaled to it; "
               f"limit {100 * LIMIT_SHARE:.0f}%; estimate, from the arrays' abstract views")
    if not routed:
        verdict(False, f"the layout is not routed, so it is not the final grid; on it {figures}")
    verdict(worst_ratio <= LIMIT_SHARE, figures)


if __name__ == "__main__":
    main()
