import sys

import pya

# Inputs for the GDS comparison, from klayout -rd NAME=VALUE: input_file, output_file, case,
# seal_margin and, for the wire case, fill_from (the final GDS whose fill shows a free place).
SITE = 0.48
DEVICE_FILL = [(1, 22), (5, 22)]
METAL3 = (30, 0)
METAL3_FILL = (30, 22)
EDGE_SEAL = (39, 0)
TILE = 200.0

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


# the centre of the fill tile that holds the die's centre, on the grid of flow/fill.py
def middle_tile_centre(source):
    seal = pya.Region(source.top_cell().begin_shapes_rec(source.layer(*EDGE_SEAL)))
    inner = seal.merged().holes().sized(-micron(float(seal_margin)))
    box = inner.bbox()
    step = micron(TILE)
    centre = box.center()
    left = box.left + (centre.x - box.left) // step * step
    bottom = box.bottom + (centre.y - box.bottom) // step * step
    return pya.Point(left + step // 2, bottom + step // 2)


# the Metal3 fill shape nearest that centre
def fill_near_middle(source):
    centre = middle_tile_centre(source)
    shapes = source.top_cell().shapes(source.layer(*METAL3_FILL))
    return min((shape.bbox() for shape in shapes.each()), key=lambda box: box.center().distance(centre))


if case == "moved_cell":
    instance = next(instance for instance in top.each_inst()
                    if instance.cell.name.startswith("sg13g2_")
                    and not any(word in instance.cell.name for word in ("IOPad", "Corner", "Filler", "fill")))
    instance.transform(pya.Trans(micron(SITE), 0))
    print(f"case: {instance.cell.name} moved by {SITE} um to {instance.dbbox().p1}")

elif case == "device_fill":
    for layer in DEVICE_FILL:
        shapes = top.shapes(layout.layer(*layer))
        shapes.transform(pya.Trans(micron(0.2), micron(0.2)))
        print(f"case: {shapes.size()} shapes of {layer[0]}/{layer[1]} shifted by 0.2 um")

elif case == "metal_fill":
    box = fill_near_middle(layout)
    shapes = top.shapes(layout.layer(*METAL3_FILL))
    victim = next(shape for shape in shapes.each() if shape.bbox() == box)
    shapes.erase(victim)
    print(f"case: Metal3 fill {box.to_dtype(dbu)} removed")

elif case == "wire":
    # A Metal3 wire 0.5 um wide across the place of one fill square, so no other wire is near.
    source = pya.Layout()
    source.read(fill_from)
    box = fill_near_middle(source)
    centre = box.center()
    wire = pya.Box(box.left, centre.y - micron(0.25), box.right, centre.y + micron(0.25))
    top.shapes(layout.layer(*METAL3)).insert(wire)
    print(f"case: Metal3 wire {wire.to_dtype(dbu)} added")

else:
    print(f"case: unknown case {case}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
