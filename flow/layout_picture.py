import fnmatch
import re
import sys
from collections import Counter, defaultdict

import pya

# inputs, from klayout -rd NAME=VALUE
lef_files = lefs.split()
picture_width = int(width)
# optional: cells to stand out by name pattern, with their legend, the rest drawn plain
highlight_patterns = globals().get("highlight", "").split()
highlight_label = globals().get("highlight_label", "highlighted cells")
other_label = globals().get("other_label", "other cells")

# units by instance name, the first match counting
UNITS = [
    ("u_core.u_cpu.u_regfile", "register file", 0x4E79A7),
    ("u_core.u_cpu.u_csr", "CSR unit", 0xA0CBE8),
    ("u_core.u_cpu.u_commit", "commit stage", 0xE15759),
    ("u_core.u_cpu.u_recovery", "recovery unit", 0xB07AA1),
    ("u_core.u_cpu", "pipeline", 0xF28E2B),
    ("u_core.u_memsys.u_dcache", "D-cache", 0x59A14F),
    ("u_core.u_memsys.u_icache", "I-cache", 0x8CD17D),
    ("u_core.u_memsys", "bus unit", 0x9C755F),
    ("u_core", "SPI, BIST, resets", 0xEDC948),
]
CLOCK_TREE = ("clock tree", 0x555555)
CLOCK = "clock"
UNKNOWN_UNIT = ("no unit found", 0xBAB0AC)

ARRAY_NAMES = {"way0": "way 0", "way1": "way 1", "tag": "tags", "parity": "parity", "checkpoint": "checkpoint"}
OWNER_NAMES = {"u_dcache": "D-cache", "u_icache": "I-cache", "u_recovery": None}

# Nets with more pins than this (clock, reset, scan enable, test mode) say nothing about a unit.
MAX_NET_PINS = 16


def unit_of(name):
    plain = name.replace("\\", "")
    for index, (prefix, label, colour) in enumerate(UNITS):
        if plain.startswith(prefix + "."):
            return index
    return None


# cell sizes
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# design
units_per_micron = 1000.0
die = None
placements = {}
nets = []
section = None
connections = None
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = pya.DBox(*[number / units_per_micron for number in numbers[:4]])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            status = next((word for word in words if word in ("PLACED", "FIXED")), None)
            if status is None:
                continue
            at = words.index(status)
            x, y = float(words[at + 2]) / units_per_micron, float(words[at + 3]) / units_per_micron
            placements[words[1]] = (words[2], x, y, words[at + 5])
        elif section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            elif words[0].startswith("+") or words[0] == "NEW":
                connections = None
                continue
            if connections is not None:
                connections.extend(instance for instance, pin in pin_pattern.findall(line) if instance != "PIN")
                if line.rstrip().endswith(";"):
                    connections = None

if die is None or not placements:
    print(f"picture: no die area or no placed component in {def_file}")
    sys.exit(1)
missing = sorted({master for master, x, y, orient in placements.values() if master not in sizes})
if missing:
    print(f"picture: no LEF size for {', '.join(missing[:5])}")
    sys.exit(1)


def outline(name):
    master, x, y, orient = placements[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# kinds of component
arrays = []
pads = []
bond_pads = []
cells = []
for name, (master, x, y, orient) in placements.items():
    if master.startswith("RM_IHPSG13"):
        arrays.append(name)
    elif master.startswith("bondpad"):
        bond_pads.append(name)
    elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
        pads.append(name)
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append(name)

# Most logic cells carry no hierarchical name after synthesis. Each takes the unit of the nearest
# named cells through the netlist, found breadth first from the named flops, by majority.
labels = {}
for name in cells:
    plain = name.replace("\\", "")
    if plain.startswith("clkbuf") or plain.startswith("clkload"):
        labels[name] = CLOCK
    else:
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit

cell_set = set(cells)
neighbours = defaultdict(list)
for connection in nets:
    members = [instance for instance in connection if instance in cell_set]
    if len(members) > MAX_NET_PINS:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

frontier = [name for name in cells if name in labels and labels[name] != CLOCK]
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in labels:
                votes[other][labels[name]] += 1
    for name, tally in votes.items():
        labels[name] = tally.most_common(1)[0][0]
    frontier = list(votes)

# picture layout, in microns
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

die_layer = layout.layer(1, 0)
pad_layer = layout.layer(2, 0)
bond_layer = layout.layer(3, 0)
array_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
clock_layer = layout.layer(30, 0)
unknown_layer = layout.layer(31, 0)

top.shapes(die_layer).insert(die)
for name in pads:
    top.shapes(pad_layer).insert(outline(name))
for name in bond_pads:
    top.shapes(bond_layer).insert(outline(name))

highlight_layer = layout.layer(32, 0)
other_layer = layout.layer(33, 0)
HIGHLIGHT = 0xD62728
OTHER = 0xD0D0D0


def highlighted(name):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in highlight_patterns)


# A highlighted cell is drawn 10 um larger all round, so that a single cell shows at this scale.
counts = Counter()
for name in sorted(cells, key=lambda name: bool(highlight_patterns) and highlighted(name)):
    label = labels.get(name)
    box = outline(name)
    if highlight_patterns:
        layer = highlight_layer if highlighted(name) else other_layer
        if layer == highlight_layer:
            box = box.enlarged(10.0, 10.0)
    elif label == CLOCK:
        layer = clock_layer
    elif label is None:
        layer = unknown_layer
    else:
        layer = unit_layers[label]
    counts[layer] += 1
    top.shapes(layer).insert(box)


# Text is drawn as polygons of the default glyph font, whose capitals are 0.7 um high at a
# magnification of 1, so that it scales with the picture.
glyphs = pya.TextGenerator.default_generator()


def place_text(line, x, y, height, centred):
    region = glyphs.text(line, layout.dbu, height / 0.7)
    box = region.bbox()
    shift_x = x - (box.center().x if centred else box.left) * layout.dbu
    shift_y = y - box.center().y * layout.dbu
    top.shapes(text_layer).insert(region.transformed(pya.DTrans(shift_x, shift_y).to_itype(layout.dbu)))


def label_text(words, box, largest):
    # one line or two, whichever gives the larger letters
    best = None
    for lines in ([" ".join(words)], words):
        longest = max(len(line) for line in lines)
        height = min(largest, 0.85 * box.width() / (0.85 * longest), 0.7 * box.height() / (1.6 * len(lines)))
        if best is None or height > best[0] + 0.1:
            best = (height, lines)
    height, lines = best
    for index, line in enumerate(lines):
        offset = (0.5 * (len(lines) - 1) - index) * 1.6 * height
        place_text(line, box.center().x, box.center().y + offset, height, True)


# arrays, named by their owner and role
for name in arrays:
    box = outline(name)
    top.shapes(array_layer).insert(box)
    parts = name.replace("\\", "").split(".")
    role = next((ARRAY_NAMES[part[2:]] for part in parts if part[2:] in ARRAY_NAMES), parts[-2])
    owner = next((OWNER_NAMES[part] for part in parts if part in OWNER_NAMES), None)
    label_text([owner, role] if owner else [role], box, 40.0)

# legend, right of the die
text_height = 38.0
step = 95.0
left = die.right + 90.0
row = die.top - 60.0
if highlight_patterns:
    entries = [(other_layer, other_label), (highlight_layer, highlight_label)]
else:
    entries = [(unit_layers[index], label) for index, (prefix, label, colour) in enumerate(UNITS)]
    entries += [(clock_layer, CLOCK_TREE[0])]
    if counts[unknown_layer]:
        entries += [(unknown_layer, UNKNOWN_UNIT[0])]
entries += [(array_layer, "SRAM array"), (pad_layer, "I/O cell"), (bond_layer, "bond pad")]

place_text("standard cells", left, row, text_height, False)
row -= step
for layer, label in entries:
    if layer == array_layer:
        row -= 0.5 * step
    top.shapes(layer).insert(pya.DBox(left, row - 30.0, left + 60.0, row + 30.0))
    place_text(label, left + 95.0, row, text_height, False)
    row -= step

row -= 0.5 * step
place_text(f"die {die.width():,.0f} x {die.height():,.0f} um", left, row, text_height, False)
place_text(f"{len(cells):,} cells", left, row - step, text_height, False)
if highlight_patterns:
    place_text(f"{counts[highlight_layer]:,} highlighted", left, row - 2 * step, text_height, False)

# drawing
view = pya.LayoutView()
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.cellview(view_index).cell = view.cellview(view_index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()

styles = {
    die_layer: (None, 0x000000),
    pad_layer: (0xE6D8B8, 0xB8A888),
    bond_layer: (0xC9A86A, 0x8C7040),
    array_layer: (0xDCDCDC, 0x505050),
    text_layer: (0x000000, 0x000000),
    clock_layer: (CLOCK_TREE[1], CLOCK_TREE[1]),
    unknown_layer: (UNKNOWN_UNIT[1], UNKNOWN_UNIT[1]),
    highlight_layer: (HIGHLIGHT, HIGHLIGHT),
    other_layer: (OTHER, OTHER),
}
for index, (prefix, label, colour) in enumerate(UNITS):
    styles[unit_layers[index]] = (colour, colour)
layer_of = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}

entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    fill, frame = styles[layer_of[(properties.source_layer, properties.source_datatype)]]
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else 0xFFFFFF
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = 2 if properties.source_layer == 1 else 1
    view.set_layer_properties(entry, properties)
    entry.next()

view.max_hier()
frame = pya.DBox(die.left - 30.0, die.bottom - 30.0, left + 780.0, die.top + 30.0)
picture_height = int(round(picture_width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image_with_options(output, picture_width, picture_height, 0, 3, 0, frame, False)

print(f"picture: {len(cells)} cells, {len(arrays)} arrays, {len(pads) + len(bond_pads)} pad cells, "
      f"{counts[unknown_layer]} without a unit, {counts[highlight_layer]} highlighted, "
      f"{picture_width} x {picture_height} pixels in {output}")
