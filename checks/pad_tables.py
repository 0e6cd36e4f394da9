#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_3p0V_125C", "typ_1p2V_3p3V_25C", "fast_1p32V_3p6V_m40C"]


def pad_pin(cell_text):
    match = re.search(r'pin\s*\(\s*"?pad"?\s*\)\s*\{', cell_text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(cell_text)):
        if cell_text[position] == "{":
            depth += 1
        elif cell_text[position] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[match.end():position]
    return None


def table(pin_text, kind):
    match = re.search(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\((.*?)\);', pin_text, re.S)
    if not match:
        return None
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if point <= axis[index]:
            share = (point - axis[index - 1]) / (axis[index] - axis[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    share = (point - axis[-2]) / (axis[-1] - axis[-2])
    return values[-2] + share * (values[-1] - values[-2])


def delay(found, slew, load):
    slews, loads, rows = found
    return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--board-pf", type=float, default=10.0)
    parser.add_argument("--slew-ns", type=float, default=0.3)
    arguments = parser.parse_args()

    print(f"{'corner':22} {'pad':24} {'own pF':>7} {'load pF':>8} {'table pF':>11} {'rise ns':>8} {'fall ns':>8}")
    found_any = False
    for corner in CORNERS:
        path = Path(arguments.lib_dir) / f"sg13g2_io_{corner}.lib"
        text = path.read_text()
        for cell_text in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = cell_text.split(")")[0].strip('" ')
            if "Out" not in name:
                continue
            pin_text = pad_pin(cell_text)
            rise = table(pin_text or "", "cell_rise")
            fall = table(pin_text or "", "cell_fall")
            if pin_text is None or rise is None or fall is None:
                print(f"FAIL pad_tables: no pad pin or delay table for {name} in {path}")
                sys.exit(1)
            own = re.search(r'\bcapacitance\s*:\s*([\d.]+)', pin_text)
            own_pf = float(own.group(1)) if own else 0.0
            load = arguments.board_pf + own_pf
            loads = rise[1]
            print(f"{corner:22} {name:24} {own_pf:7.3f} {load:8.3f} {loads[0]:5.1f}-{loads[-1]:<5.1f}"
                  f" {delay(rise, arguments.slew_ns, load):8.3f} {delay(fall, arguments.slew_ns, load):8.3f}"
                  f"{'  over' if load > loads[-1] else ''}")
            found_any = True
    if not found_any:
        print("FAIL pad_tables: no output pad found")
        sys.exit(1)


if __name__ == "__main__":
    main()
