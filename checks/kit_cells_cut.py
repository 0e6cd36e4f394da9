# Cuts the areas around the kit's own cells out of the final GDS, for the kit's DRC decks.
#
# The sign-off command's drc check takes the kit's pads and arrays as black boxes: it checks the
# project's shapes against their pins and outlines, not against the shapes inside them. This script
# writes two layouts of the same windows: "full", with everything that the GDS holds there, and
# "kit", with the kit's cells alone. A marker that the decks give on "full" and not, at the same
# place, on "kit" comes from the project's shapes.
#
# The windows: each kit cell's outline grown by REACH (the area whose markers count), that area
# grown by MARGIN more, so that no marker of a cut edge reaches the counted area, and the die's edge
# band of FRAME, which holds the seal ring whole. Every cell that touches the windows is kept whole,
# with its hierarchy; the top cell's own shapes (wires, fill, seal ring) are cut at the windows'
# outer edge, so a cut edge lies only in the margin. The database unit is 1 nm, as in the kit.
#
# Run as: python3 kit_cells_cut.py GDS OUT_DIR [CASE]
# CASE "near_shapes" adds a TopVia2 cut 0.1 um beside a supply pad's own cut (rule TV2.b), and a
# Metal4 square 0.1 um beside an array's own Metal4 (rule M4.b), to the full layout: a bad input on
# which the check must fail.
import sys

import klayout.db as db

REACH = 10.0
MARGIN = 20.0
# the die's edge band, kept in the windows so that the seal ring stays whole
FRAME = 100.0
KIT_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "RM_IHPSG13_")


def fail(message):
    print(f"FAIL kit_cells_drc: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: kit_cells_cut.py GDS OUT_DIR [CASE]")
gds, out_dir = sys.argv[1], sys.argv[2]
case = sys.argv[3] if len(sys.argv) == 4 else ""
if case not in ("", "near_shapes"):
    fail(f"unknown case {case}")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds} ({error})")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-9:
    fail(f"{gds} has a database unit of {dbu} um, not 0.001")

kit = layout.create_cell(top.name + "_kit")
reach = db.Region()
counted = {}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(KIT_CELLS):
        kit.insert(inst.cell_inst)
        reach.insert(inst.bbox().enlarged(int(REACH / dbu), int(REACH / dbu)))
        kind = name.split("_")[0] if name.startswith("bondpad_") else name
        counted[kind] = counted.get(kind, 0) + inst.size()
if reach.is_empty():
    fail(f"{gds} holds no cell of the kit's pads or arrays")
reach.merge()
die = db.Region(top.bbox())
windows = (reach.sized(int(MARGIN / dbu)) + (die - die.sized(-int(FRAME / dbu)))) & die
windows.merge()
pieces = [polygon.bbox() for polygon in windows.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]

# bad input: cuts too near the kit's own, on the full layout only
if case == "near_shapes":
    extra = layout.create_cell("near_shapes")
    added = []
    for layer, datatype, name, side, gap in ((133, 0, "sg13g2_IOPadVdd", 0.9, 0.1), (50, 0, "RM_IHPSG13_", 0.3, 0.1)):
        found = None
        index = layout.find_layer(layer, datatype)
        for inst in top.each_inst():
            if index is None or not inst.cell.name.startswith(name):
                continue
            shapes = inst.cell.begin_shapes_rec(index)
            if not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans()).transformed(inst.trans)
                found = box
                break
        if found is None:
            fail(f"case near_shapes: no shape on layer {layer}/{datatype} in a {name} cell")
        x = found.right + int(gap / dbu)
        extra.shapes(layout.layer(layer, datatype)).insert(db.Box(x, found.bottom, x + int(side / dbu), found.bottom + int(side / dbu)))
        added.append(f"{layer}/{datatype} at ({x * dbu:.3f}, {found.bottom * dbu:.3f})")
    top.insert(db.CellInstArray(extra.cell_index(), db.Trans()))
    layout.update()
    print("case near_shapes: added " + "; ".join(added))

# the full cut: every instance that touches a window, and the top cell's shapes inside the windows
full = layout.create_cell(f"{top.name}_full_cut")
kept = 0
for inst in top.each_inst():
    box = inst.bbox()
    if any(piece.overlaps(box) for piece in pieces):
        full.insert(inst.cell_inst)
        kept += inst.size()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    full.shapes(index).insert(db.Region(shapes) & windows)
    for text in shapes.each(db.Shapes.STexts):
        if windows.interacting(db.Region(text.bbox().enlarged(1, 1))).count():
            full.shapes(index).insert(text)
cut_kit = layout.create_cell(f"{top.name}_kit_cut")
for inst in kit.each_inst():
    cut_kit.insert(inst.cell_inst)
layout.update()

for label, cut in (("full", full), ("kit", cut_kit)):
    options = db.SaveLayoutOptions()
    options.select_cell(cut.cell_index())
    layout.write(f"{out_dir}/{label}.gds", options)
    print(f"{label}: {out_dir}/{label}.gds, top cell {cut.name}")
print(f"full cut: {kept} instances touch the windows")

# the counted area as rectangles, x0 y0 x1 y1 in um
with open(f"{out_dir}/counted.txt", "w") as handle:
    for polygon in reach.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            fail("a piece of the counted area is not a rectangle")
        box = polygon.bbox()
        handle.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
area = reach.area() * dbu * dbu / 1e6
print(f"windows: {len(pieces)} rectangles; counted area {area:.3f} mm2 within {REACH:.0f} um of "
      + ", ".join(f"{count} {kind}" for kind, count in sorted(counted.items())))
