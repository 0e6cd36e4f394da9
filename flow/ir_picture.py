import csv
import os
import re
import struct
import sys
import zlib

import pya

# inputs, from klayout -rd NAME=VALUE
lef_files = lefs.split()
grid_dir = grid
net_name = net
centre_x, centre_y = (float(value) for value in at.split(","))
span_x = float(globals().get("span", "170"))
span_y = 0.75 * span_x
halo = float(globals().get("halo", "20"))
picture_width = int(width)
heading = title

# drop scale in mV, the same for every picture so that they compare
STEPS = [2.0, 4.0, 6.0, 8.0, 10.0, 12.0]
STEP_COLOURS = [0xFFF7BC, 0xFEE391, 0xFEC44F, 0xFE9929, 0xEC7014, 0xCC4C02, 0x8C2D04]
NO_FIGURE = 0xE0E0E0

# the run that set the peak load, and each run's core power, from the check's log
with open(grid_log) as stream:
    log = stream.read()
peak = re.search(r"^peak load: (\S+) run, (\S+) mW", log, re.M)
powers = dict(re.findall(r"^(\S+): (\S+) mW in the core", log, re.M))
if not peak:
    print(f"ir picture: no peak load in {grid_log}")
    sys.exit(1)
run_name = globals().get("run") or peak.group(1)
if run_name not in powers:
    print(f"ir picture: no power of the {run_name} run in {grid_log}")
    sys.exit(1)
heading += f"|{run_name} run, {powers[run_name]} mW in the core"
if run_name == peak.group(1):
    heading += "|the run that sets the peak load"
else:
    heading += f"|peak load: {peak.group(1)} run, {peak.group(2)} mW"

window = pya.DBox(centre_x - span_x / 2, centre_y - span_y / 2, centre_x + span_x / 2, centre_y + span_y / 2)


def inside(box):
    return box.overlaps(window)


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

# placed components in the window
units_per_micron = 1000.0
outlines = {}
arrays = []
section = False
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = float(words[3])
        elif words[0] == "COMPONENTS":
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[0] == "-":
            status = next((word for word in words if word in ("PLACED", "FIXED")), None)
            if status is None or words[2] not in sizes:
                continue
            at_word = words.index(status)
            x = float(words[at_word + 2]) / units_per_micron
            y = float(words[at_word + 3]) / units_per_micron
            width_um, height_um = sizes[words[2]]
            if words[at_word + 5] in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            box = pya.DBox(x, y, x + width_um, y + height_um)
            if words[2].startswith("RM_IHPSG13"):
                arrays.append(box)
            elif inside(box) and not words[2].startswith(("sg13g2_fill", "sg13g2_decap")):
                outlines[words[1]] = box

if not outlines:
    print(f"ir picture: no placed cell near ({centre_x}, {centre_y}) in {def_file}")
    sys.exit(1)

# the net's voltage at its sources, and the worst pin of each cell
with open(os.path.join(grid_dir, f"{net_name}.sources")) as stream:
    source_volts = float(stream.readline().split(",")[3])
drops = {}
worst_anywhere = (0.0, None, None)
with open(os.path.join(grid_dir, f"{net_name}.{run_name}.voltage.csv")) as stream:
    for row in csv.DictReader(stream):
        drop = 1e3 * abs(float(row["Voltage"]) - source_volts)
        if drop > worst_anywhere[0]:
            worst_anywhere = (drop, float(row["X location"]), float(row["Y location"]))
        name = row["Instance"]
        if name in outlines:
            drops[name] = max(drops.get(name, 0.0), drop)
if not drops:
    print(f"ir picture: no voltage of a cell in the window in {grid_dir}")
    sys.exit(1)

# supply shapes of the net in the window
shapes = {"Metal1": [], "Metal5": [], "TopMetal1": [], "TopMetal2": [], "Via1": []}
with open(os.path.join(grid_dir, f"{net_name}.shapes.csv")) as stream:
    for row in csv.DictReader(stream):
        if row["layer"] not in shapes:
            continue
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if inside(box):
            shapes[row["layer"]].append(box & window)

# picture layout, in microns
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
step_layers = [layout.layer(10 + index, 0) for index in range(len(STEP_COLOURS))]
layers = {name: layout.layer(number, 0) for name, number in
          (("frame", 1), ("array", 2), ("halo", 3), ("unknown", 4), ("Metal1", 20), ("Metal5", 21),
           ("TopMetal2", 22), ("TopMetal1", 23), ("Via1", 24), ("worst", 30), ("text", 31))}

top.shapes(layers["frame"]).insert(window)
for box in arrays:
    if inside(box.enlarged(halo, halo)):
        top.shapes(layers["array"]).insert(box & window)
        top.shapes(layers["halo"]).insert(box.enlarged(halo, halo) & window)

for name, box in outlines.items():
    if name not in drops:
        top.shapes(layers["unknown"]).insert(box & window)
        continue
    step = sum(drops[name] >= limit for limit in STEPS)
    top.shapes(step_layers[step]).insert(box & window)

for layer_name, boxes in shapes.items():
    for box in boxes:
        top.shapes(layers[layer_name]).insert(box)

# the worst pin in the window
worst_name = max(drops, key=drops.get)
worst_box = outlines[worst_name]
top.shapes(layers["worst"]).insert(worst_box.enlarged(1.5, 1.5))

# Text is drawn as polygons of the default glyph font, whose capitals are 0.7 um high at a
# magnification of 1, so that it scales with the picture.
glyphs = pya.TextGenerator.default_generator()


def place_text(line, x, y, height):
    region = glyphs.text(line, layout.dbu, height / 0.7)
    box = region.bbox()
    shift = pya.DTrans(x - box.left * layout.dbu, y - box.center().y * layout.dbu)
    top.shapes(layers["text"]).insert(region.transformed(shift.to_itype(layout.dbu)))


text_height = span_x / 75
line_step = 2.4 * text_height
left = window.right + 0.06 * span_x
row = window.top - text_height

for line in heading.split("|"):
    place_text(line, left, row, text_height)
    row -= line_step
place_text(f"worst in view {drops[worst_name]:.1f} mV", left, row, text_height)
row -= line_step
place_text(f"worst on chip {worst_anywhere[0]:.1f} mV", left, row, text_height)
row -= 1.5 * line_step

place_text(f"cell drop on {net_name} (mV)", left, row, text_height)
row -= line_step
limits = [0.0] + STEPS
for index, layer in enumerate(step_layers):
    label = f"{limits[index]:.0f} to {limits[index + 1]:.0f}" if index < len(STEPS) else f"{STEPS[-1]:.0f} and over"
    top.shapes(layer).insert(pya.DBox(left, row - text_height, left + 2.5 * text_height, row + text_height))
    place_text(label, left + 3.5 * text_height, row, text_height)
    row -= line_step
row -= 0.5 * line_step
keys = [("Metal1", "Metal1 rail"), ("Via1", "via stack to the mesh"), ("TopMetal1", "TopMetal1 strap"),
        ("TopMetal2", "TopMetal2 strap"), ("Metal5", "Metal5 array strap"), ("array", "SRAM array"),
        ("halo", "placement halo"), ("worst", "worst cell in view")]
for layer_name, label in keys:
    top.shapes(layers[layer_name]).insert(pya.DBox(left, row - 0.6 * text_height, left + 2.5 * text_height,
                                                   row + 0.6 * text_height))
    place_text(label, left + 3.5 * text_height, row, text_height)
    row -= line_step

# drawing
view = pya.LayoutView()
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.cellview(view_index).cell = view.cellview(view_index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()

# fill, frame, dither pattern (0 solid, 1 hollow, 5 sparse hatch) and frame width
styles = {
    layers["frame"]: (None, 0x000000, 1, 1),
    layers["array"]: (0xC8C8C8, 0x505050, 0, 1),
    layers["halo"]: (None, 0x808080, 1, 1),
    layers["unknown"]: (NO_FIGURE, 0xB0B0B0, 0, 1),
    layers["Metal1"]: (0x1F4E9C, 0x1F4E9C, 0, 1),
    layers["Metal5"]: (0x2CA02C, 0x2CA02C, 0, 1),
    layers["TopMetal2"]: (0x7B4FA0, 0x7B4FA0, 5, 2),
    layers["TopMetal1"]: (0x17A2B8, 0x17A2B8, 5, 2),
    layers["Via1"]: (0xD62728, 0xD62728, 0, 1),
    layers["worst"]: (None, 0x000000, 1, 3),
    layers["text"]: (0x000000, 0x000000, 0, 1),
}
for index, layer in enumerate(step_layers):
    styles[layer] = (STEP_COLOURS[index], 0x909090, 0, 1)
layer_of = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}

entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    fill, frame, dither, frame_width = styles[layer_of[(properties.source_layer, properties.source_datatype)]]
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else 0xFFFFFF
    properties.dither_pattern = dither
    properties.width = frame_width
    view.set_layer_properties(entry, properties)
    entry.next()

view.max_hier()
frame = (window + top.dbbox()).enlarged(2.0, 2.0)
picture_height = int(round(picture_width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image_with_options(output, picture_width, picture_height, 0, 1, 0, frame, False)

# the picture names the script that drew it, in a text chunk ahead of the image data
with open(output, "rb") as stream:
    data = stream.read()
text = b"Software\0flow/ir_picture.py"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(output, "wb") as stream:
    stream.write(data[:header_end] + chunk + data[header_end:])

print(f"ir picture: {len(outlines)} cells, worst in view {drops[worst_name]:.2f} mV at {worst_name}, "
      f"{picture_width} x {picture_height} pixels in {output}")
