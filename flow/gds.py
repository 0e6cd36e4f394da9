import os
import sys

import pya

# inputs, from klayout -rd NAME=VALUE
lef_files = lefs.split()
gds_files = cells.split()

# library layouts, looked up by macro name
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# design: routing from the DEF, every cell from its GDS, and no LEF abstract, outline or blockage
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    print(f"gds: the DEF's top cell is {top.name}, not {top_name}")
    sys.exit(1)

# Every placed cell must have come with a layout, or the GDS holds an abstract.
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    print(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"gds: {layout.cells()} cells, top {top.name} {top.dbbox()}")
