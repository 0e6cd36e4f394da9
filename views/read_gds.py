import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22

gds, top_name, die_um = sys.argv[1], sys.argv[2], float(sys.argv[3])


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} views_gds: {text}")
    sys.exit(0 if ok else 1)


layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict(False, f"cannot read {gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    verdict(False, f"top cells {', '.join(tops) or 'none'}, not {top_name} alone")
top = layout.top_cell()

box = top.dbbox()
if abs(box.width() - die_um) > 0.01 or abs(box.height() - die_um) > 0.01:
    verdict(False, f"{top_name} spans {box.width():.3f} by {box.height():.3f} um, the die {die_um} um")


def shapes_on(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()


seal = shapes_on(*EDGE_SEAL)
fill = sum(top.shapes(index).size() for index in layout.layer_indexes()
           if layout.get_info(index).datatype == FILL_DATATYPE)
if not seal or not fill:
    verdict(False, f"{seal} seal ring shapes and {fill} fill shapes in {top_name}")

verdict(True, f"{top_name} spans {box.width():.3f} by {box.height():.3f} um, {seal} seal ring and {fill} fill shapes")
