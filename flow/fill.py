import sys
import time

import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
METAL_GAPS = [1.5, 1.5, 2.0, 2.0, 2.0]
VERTICAL = [False, True, False, True, False]
# Bars of the least fill width along the routing direction, at the least fill spacing, fill the
# gaps between wires, where every 800 um window of the logic must still reach 25 % of each metal.
BAR = (1.0, 3.0)
BAR_GAP = 0.42
# The bars of later rounds lie off the 5 nm grid until they are snapped to it, which can move an
# edge by 2 nm, so spacings are planned 10 nm wider than the rules.
GRID = 0.005
SNAP_ALLOWANCE = 0.01
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
EDGE_SEAL = (39, 0)
TILE = 200.0

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
start = time.time()


def micron(value):
    return int(round(value / dbu))


def log(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


def layer_index(layer, datatype=None):
    return layout.layer(layer[0], layer[1] if datatype is None else datatype)


def shapes_near(layer, datatype, window):
    index = layout.find_layer(layer[0], datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, window))


# the seal ring becomes shapes of the top cell, which may hold nothing but the design's own cells
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        ring = instance.cell_index
        instance.flatten()
        layout.prune_cell(ring, -1)

seal = pya.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL)))
if seal.is_empty():
    print("fill: no seal ring in the layout")
    sys.exit(1)
inner = seal.merged().holes().sized(-micron(float(seal_margin)))

# cell outlines, which no device layer of the fill may enter, and the arrays
outlines = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
# The outline grows by the largest spacing of Activ and GatPoly fill to the cells' own Activ,
# GatPoly, Cont and wells.
device_keep_out = outlines.merged().sized(micron(1.5))
macros.merge()


# one cell for each fill shape, placed on a grid from the die's origin, then flattened into the top
def fill_cell(layer, width, height):
    cell = layout.create_cell(f"fill_{layer[0]}_{width}_{height}")
    cell.shapes(layer_index(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, micron(width), micron(height)))
    return cell


# An Activ square with a GatPoly bar across it, which must reach 0.18 um past the square at both
# ends (GFil.j) and keep 0.7 um from the next bar.
def device_cell():
    cell = layout.create_cell("fill_device")
    square = pya.Box(micron(0.2), 0, micron(3.6), micron(3.4))
    bar = pya.Box(0, micron(0.9), micron(3.8), micron(2.5))
    cell.shapes(layer_index(ACTIV, FILL_DATATYPE)).insert(square)
    cell.shapes(layer_index(GATPOLY, FILL_DATATYPE)).insert(bar)
    return cell


holder = layout.create_cell("fill_holder")
counts = {}


def place(area, cell, width, height, pitch_x, pitch_y, gap=None):
    """Fills the area on a grid anchored at the origin and returns the part that is left."""
    # the parts left over, and the polygons that got no fill at all
    left = pya.Region() if gap is not None else None
    untouched = pya.Region() if gap is not None else None
    margin = pya.Vector(micron(gap), micron(gap)) if gap is not None else pya.Vector()
    before = holder.child_instances()
    holder.fill_region(area, cell.cell_index(), pya.Box(0, 0, micron(width), micron(height)),
                       pya.Vector(micron(pitch_x), 0), pya.Vector(0, micron(pitch_y)),
                       pya.Point(0, 0), left, margin, untouched)
    counts[cell.name] = counts.get(cell.name, 0) + holder.child_instances() - before
    return left + untouched if gap is not None else None


def place_each(area, cell, width, height, pitch_x, pitch_y, gap):
    """Fills the area in rounds, each on a grid of its own origin, which suits narrow gaps."""
    before = holder.child_instances()
    holder.fill_region_multi(area, cell.cell_index(), pya.Box(0, 0, micron(width), micron(height)),
                             pya.Vector(micron(pitch_x), 0), pya.Vector(0, micron(pitch_y)),
                             pya.Vector(micron(gap), micron(gap)))
    counts[cell.name] = counts.get(cell.name, 0) + holder.child_instances() - before


device = device_cell()
metal_large = [fill_cell(layer, 3.5, 3.5) for layer in METALS]
metal_bars = []
for layer, vertical in zip(METALS, VERTICAL):
    width, length = BAR
    metal_bars.append(fill_cell(layer, width, length) if vertical else fill_cell(layer, length, width))

box = inner.bbox()
tiles = 0
y = box.bottom
while y < box.top:
    x = box.left
    while x < box.right:
        tile = pya.Box(x, y, min(x + micron(TILE), box.right), min(y + micron(TILE), box.top))
        window = tile.enlarged(micron(5.0), micron(5.0))
        # Each tile is filled on its own, so its fill keeps half the fill spacing from its edges.
        area = inner & pya.Region(tile.enlarged(-micron(BAR_GAP / 2), -micron(BAR_GAP / 2)))
        x += micron(TILE)
        if area.is_empty():
            continue
        tiles += 1

        # Activ and GatPoly only outside every cell
        device_free = area - device_keep_out
        device_free -= shapes_near(ACTIV, NOFILL_DATATYPE, window)
        device_free -= shapes_near(GATPOLY, NOFILL_DATATYPE, window)
        place(device_free, device, 3.8, 3.4, 4.6, 4.8)

        # Metal squares keep 0.42 um from the metal of their layer. The arrays' lower metals are
        # left as they are, since their layout is the kit's.
        for number, (layer, gap) in enumerate(zip(METALS, METAL_GAPS)):
            metal = shapes_near(layer, 0, window) + shapes_near(layer, 2, window)
            free = area - metal.sized(micron(0.42 + SNAP_ALLOWANCE))
            free -= shapes_near(layer, NOFILL_DATATYPE, window)
            if number < len(METALS) - 1:
                free -= macros
            left = place(free, metal_large[number], 3.5, 3.5, 3.5 + gap, 3.5 + gap, gap)
            width, length = BAR
            if VERTICAL[number]:
                place_each(left, metal_bars[number], width, length, width + BAR_GAP, length + BAR_GAP,
                           BAR_GAP + SNAP_ALLOWANCE)
            else:
                place_each(left, metal_bars[number], length, width, length + BAR_GAP, width + BAR_GAP,
                           BAR_GAP + SNAP_ALLOWANCE)
    y += micron(TILE)
    log(f"row up to y = {y * dbu:.0f} um")

for name, count in counts.items():
    log(f"{name}: {count} placements")

# fill as plain shapes of the top cell
holder.flatten(True)
top.copy_shapes(holder)
layout.delete_cell(holder.cell_index())

# Every fill shape goes onto the drawing grid. Rounds of bars on different origins can still meet
# closer than the fill spacing in a few places, so both bars go there.
for layer in METALS:
    shapes = top.shapes(layer_index(layer, FILL_DATATYPE))
    fill = pya.Region(shapes).snapped(micron(GRID), micron(GRID))
    crowded = fill.space_check(micron(BAR_GAP)).polygons(1)
    kept = fill.not_interacting(crowded)
    log(f"Metal{METALS.index(layer) + 1}: {fill.count() - kept.count()} bars too close, taken out")
    shapes.clear()
    shapes.insert(kept)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
log(f"{tiles} tiles, wrote {output_file}")
