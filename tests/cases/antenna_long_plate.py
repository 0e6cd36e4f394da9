import sys

import klayout.db as db

# Lone gates of 0.13 um2, each under a Metal1 plate 5 um wide whose area gives the antenna ratio
# named on the command line: antenna_long_plate.py OUTPUT RATIO... A ratio written as 250d also
# gets a diffusion of 2 um2 that only Metal2 joins, which the kit's own deck takes for a diode.
output = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

gate_area = 0.13
plate_width = 5.0

for index, argument in enumerate(sys.argv[2:]):
    offset = 20.0 * index
    joined = argument.endswith("d")
    ratio = float(argument.rstrip("d"))
    plate_height = ratio * gate_area / plate_width
    shapes = [
        (activ, 0.0, 0.0, 1.0, 1.0),
        (gatpoly, 0.45, -0.3, 0.58, 1.3),
        (gatpoly, 0.3, 1.3, 0.7, 1.9),
        (contact, 0.42, 1.52, 0.58, 1.68),
        (metal1, 0.3, 1.4, 0.3 + plate_width, 1.4 + plate_height),
    ]
    if joined:
        shapes += [
            (activ, 0.0, 10.0, 2.0, 11.0),
            (contact, 0.5, 10.42, 0.66, 10.58),
            (metal1, 0.3, 10.2, 1.2, 10.8),
            (via1, 0.6, 10.4, 0.79, 10.59),
            (via1, 0.6, 2.0, 0.79, 2.19),
            (metal2, 0.5, 1.8, 1.0, 10.8),
        ]
    for layer, left, bottom, right, top_edge in shapes:
        top.shapes(layer).insert(db.DBox(left + offset, bottom, right + offset, top_edge))

layout.write(output)
