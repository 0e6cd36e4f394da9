# Reads the kit's DRC reports on the cuts that kit_cells_cut.py made, and gives the verdict.
#
# For each deck, the report on the full cut is held to the report on the kit's cells alone. A marker
# that the kit-only cut has too, of the same rule, in the same cell and at the same place, is the
# kit's own: it is listed by rule and not counted. Of the others, a marker that the deck reports in
# the top cell counts if it touches the counted area (within kit_cells_cut.py's REACH of a kit
# cell); one that lies wholly in the margin outside it is listed and not counted. A marker that the
# deck reports inside a cell below the top, in that cell's own coordinates, always counts. A missing or unreadable report, a deck that did not reach
# its end, or an error line in its log fails the check.
#
# Run as: python3 kit_cells_drc.py DIR DECK [DECK ...], with DIR/counted.txt, and for each DECK the
# files DIR/full_DECK.lyrdb, DIR/kit_DECK.lyrdb, DIR/full_DECK.log and DIR/kit_DECK.log.
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
# the last line that each deck writes when it has run to its end
DONE = re.compile(r"KLayout DRC run for .* completed in ")


def fail(message):
    print(f"FAIL kit_cells_drc: {message}")
    sys.exit(1)


def markers(path):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"no report database {path} ({error})")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        shapes = [value.text.strip() for value in item.iter("value") if value.text
                  and value.text.strip().split(":")[0] in ("edge-pair", "polygon", "box", "edge")]
        if not rule or not shapes or not cell:
            fail(f"{path}: an item without a rule or a shape")
        numbers = [float(text) for text in NUMBER.findall(shapes[0].split(":", 1)[1])]
        if len(numbers) < 4 or len(numbers) % 2:
            fail(f"{path}: cannot read the shape '{shapes[0]}'")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, cell, shapes[0], (min(xs), min(ys), max(xs), max(ys))))
    top = root.findtext("top-cell", "")
    if not top:
        fail(f"{path} names no top cell")
    return top, found


def log_done(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"no log {path} ({error})")
    for line in text.splitlines():
        if re.match(r"^(ERROR|Error)\b", line) or "RuntimeError" in line or "(ERROR)" in line:
            fail(f"{path}: {line.strip()}")
    if not DONE.search(text):
        fail(f"{path}: the deck did not reach its end")


if len(sys.argv) < 3:
    fail("usage: kit_cells_drc.py DIR DECK [DECK ...]")
folder, decks = sys.argv[1], sys.argv[2:]

counted = db.Region()
try:
    for line in open(f"{folder}/counted.txt"):
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in line.split())
        counted.insert(db.Box(x0, y0, x1, y1))
except (OSError, ValueError) as error:
    fail(f"cannot read {folder}/counted.txt ({error})")
if counted.is_empty():
    fail(f"{folder}/counted.txt holds no area")

faults = []
summary = []
for deck in decks:
    for label in ("full", "kit"):
        log_done(f"{folder}/{label}_{deck}.log")
    top, full = markers(f"{folder}/full_{deck}.lyrdb")
    kit_top, kit_markers = markers(f"{folder}/kit_{deck}.lyrdb")
    kit = {(rule, top if cell == kit_top else cell, shape) for rule, cell, shape, _ in kit_markers}
    kit_own = {}
    margin = 0
    for rule, cell, shape, (x0, y0, x1, y1) in full:
        box = db.Region(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        if (rule, cell, shape) in kit:
            kit_own[rule] = kit_own.get(rule, 0) + 1
        elif cell == top and not box.interacting(counted).count():
            margin += 1
        else:
            where = "" if cell == top else f" in cell {cell}"
            faults.append(f"{deck} {rule} at ({x0:.3f}, {y0:.3f}; {x1:.3f}, {y1:.3f}){where}")
    own = ", ".join(f"{rule} {count}" for rule, count in sorted(kit_own.items())) or "none"
    summary.append(f"{deck}: {len(full)} markers, the kit's cells alone {own}; {margin} in the margin")

for line in summary:
    print(line)
if faults:
    rules = {}
    for fault in faults:
        key = " ".join(fault.split()[:2])
        rules[key] = rules.get(key, 0) + 1
    for fault in faults[:40]:
        print("  " + fault)
    fail(f"{len(faults)} markers of the project's shapes near the kit's cells: "
         + ", ".join(f"{key} {count}" for key, count in sorted(rules.items())))
print(f"PASS kit_cells_drc: no marker of the project's shapes near the kit's cells ({', '.join(decks)})")
