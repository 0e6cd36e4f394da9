import re
import sys
import time
import xml.etree.ElementTree as tree

import pya

BACK_END = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
# The fill tiles and their windows, as flow/fill.py steps through them. A tile's metal fill
# depends only on the shapes of its own layer in its window, so a wire change must lie there.
TILE = 200.0
WINDOW = 5.0
LABEL_PROPERTY = "label"

start = time.time()


def fail(message):
    print(f"FAIL gds_compare: {message} ({time.time() - start:.0f} s)", flush=True)
    sys.exit(1)


def seconds():
    return f"{time.time() - start:.0f} s"


# layer numbers of the back end, from the kit's layer properties
def back_end_numbers(path):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"no layer map ({error})")
    names = {}
    numbers = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        name = (entry.findtext("name") or "").strip()
        names[key] = name
        family = name.split(".")[0]
        if family in BACK_END:
            numbers.setdefault(family, set()).add(key[0])
    missing = [family for family in BACK_END if family not in numbers]
    if missing:
        fail(f"{path} names no layer for {', '.join(missing)}")
    shared = [family for family in BACK_END if len(numbers[family]) != 1]
    if shared:
        fail(f"{path} gives more than one layer number for {', '.join(shared)}")
    return {family: numbers[family].pop() for family in BACK_END}, names


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path} ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


# shapes of each layer in the flattened layout, from the cells' own shapes and their instance counts
def flat_counts(layout):
    copies = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in copies.items())
        counts[(info.layer, info.datatype)] = total
    return counts


# An empty flat region added to a deep one would flatten the sum, so it starts from the first layer.
def polygons(layout, keys):
    regions = []
    for key in keys:
        layer = layout.find_layer(key[0], key[1])
        if layer is not None:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(layer), store))
    if not regions:
        return pya.Region()
    region = regions[0]
    for other in regions[1:]:
        region += other
    return region


# Labels become small squares that carry their text, so a moved or renamed label differs too.
def labels(layout, keys):
    region = pya.Region()
    for key in keys:
        layer = layout.find_layer(key[0], key[1])
        if layer is not None:
            texts = pya.Texts(layout.top_cell().begin_shapes_rec(layer), store)
            if texts.is_empty():
                continue
            squares = texts.polygons(1, LABEL_PROPERTY)
            region = squares if region.is_empty() else region + squares
    return region


def difference(keys):
    xor = pya.Region()
    xor.insert(polygons(base_layout, keys) ^ polygons(new_layout, keys))
    xor.merge()
    base_labels = labels(base_layout, keys)
    new_labels = labels(new_layout, keys)
    same = pya.Region.SamePropertiesConstraint
    moved = base_labels.not_(new_labels, same).count() + new_labels.not_(base_labels, same).count()
    return xor, moved


def fill_tiles(layout):
    dbu = layout.dbu
    top = layout.top_cell()
    layer = layout.find_layer(*EDGE_SEAL)
    seal = pya.Region(top.begin_shapes_rec(layer)) if layer is not None else pya.Region()
    if seal.is_empty():
        fail("the base layout has no seal ring, so the fill tiles are unknown")
    inner = seal.merged().holes().sized(-int(round(float(seal_margin) / dbu)))
    box = inner.bbox()
    step = int(round(TILE / dbu))
    tiles = []
    y = box.bottom
    while y < box.top:
        x = box.left
        while x < box.right:
            tiles.append(pya.Box(x, y, min(x + step, box.right), min(y + step, box.top)))
            x += step
        y += step
    return tiles


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


try:
    layers_file = globals().get("layers", "")
    seal_margin = globals().get("seal_margin", "5")
    thread_count = int(globals().get("threads", "4"))
    numbers, names = back_end_numbers(layers_file)

    base_layout = read(base)
    new_layout = read(layout)
    base_top = base_layout.top_cell().name
    new_top = new_layout.top_cell().name
    if base_top != new_top:
        fail(f"top cell {new_top} in {layout}, {base_top} in {base}")
    if abs(base_layout.dbu - new_layout.dbu) > 1e-9:
        fail(f"database unit {new_layout.dbu} in {layout}, {base_layout.dbu} in {base}")
    print(f"gds_compare: read {base} and {layout}, top {base_top} ({seconds()})", flush=True)

    base_counts = flat_counts(base_layout)
    new_counts = flat_counts(new_layout)
    every_key = sorted(set(base_counts) | set(new_counts))
    back_end = set(numbers.values())
    device_keys = [key for key in every_key if key[0] not in back_end]

    store = pya.DeepShapeStore()
    store.threads = thread_count

    # device layers: every layer that is not a wire or via of the back end
    print(f"{'layer':<22} {'shapes base':>12} {'shapes new':>12} {'xor':>7} {'area um2':>10} "
          f"{'labels':>7} {'time':>6}")
    device_faults = []
    for key in device_keys:
        lap = time.time()
        xor, moved = difference([key])
        area = xor.area() * base_layout.dbu ** 2
        print(f"{layer_name(key):<22} {base_counts.get(key, 0):>12} {new_counts.get(key, 0):>12} "
              f"{xor.count():>7} {area:>10.3f} {moved:>7} {time.time() - lap:>5.0f}s", flush=True)
        if not xor.is_empty() or moved:
            device_faults.append(f"{layer_name(key)} {xor.count()} polygons, {moved} labels")

    # metal and via layers: wires against fill, tile by tile
    tiles = fill_tiles(base_layout)
    dbu = base_layout.dbu
    window = int(round(WINDOW / dbu))
    tile_area = pya.Region()
    for tile in tiles:
        tile_area.insert(tile)
    print(f"\n{'layer':<10} {'drawn xor':>10} {'labels':>7} {'fill xor':>9} {'fill tiles':>11} "
          f"{'unexplained':>12} {'time':>6}")
    unexplained = []
    wire_layers = []
    fill_layers = []
    for family in BACK_END:
        lap = time.time()
        number = numbers[family]
        keys = [key for key in every_key if key[0] == number]
        drawn_keys = [key for key in keys if key[1] != FILL_DATATYPE]
        fill_keys = [key for key in keys if key[1] == FILL_DATATYPE]
        drawn, moved = difference(drawn_keys)
        fill, _ = difference(fill_keys)
        changed = []
        lonely = []
        if not fill.is_empty():
            for tile in tiles:
                if fill.overlapping(pya.Region(tile)).is_empty():
                    continue
                changed.append(tile)
                if drawn.interacting(pya.Region(tile.enlarged(window, window))).is_empty():
                    lonely.append(tile)
            outside = fill - tile_area
            if not outside.is_empty():
                unexplained.append(f"{family} {outside.count()} fill polygons outside every tile")
        for tile in lonely:
            unexplained.append(f"{family} tile at ({tile.left * dbu:.0f}, {tile.bottom * dbu:.0f}) um")
        if not drawn.is_empty() or moved:
            wire_layers.append(family)
        if changed:
            fill_layers.append(f"{family} ({len(changed)} {'tile' if len(changed) == 1 else 'tiles'})")
        print(f"{family:<10} {drawn.count():>10} {moved:>7} {fill.count():>9} {len(changed):>11} "
              f"{len(lonely):>12} {time.time() - lap:>5.0f}s", flush=True)
except Exception as error:
    fail(f"error ({type(error).__name__}: {str(error).splitlines()[0] if str(error) else ''})")

if fill_layers:
    fill_text = f"fill changed on {', '.join(fill_layers)}, each tile beside a change of its wires"
else:
    fill_text = "no fill changed"
wire_text = f"wires changed on {', '.join(wire_layers)}" if wire_layers else "no wire changed"
if device_faults or unexplained:
    faults = device_faults + unexplained
    shown = "; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else "")
    changes = "change" if len(unexplained) == 1 else "changes"
    fail(f"{len(device_faults)} of {len(device_keys)} device layers differ, {len(unexplained)} fill {changes} "
         f"without a wire change ({shown})")
print(f"PASS gds_compare: {len(device_keys)} device layers equal, {wire_text}, {fill_text} ({seconds()})")
