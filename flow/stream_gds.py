# Routed DEF to GDS, with the kit's own layouts for the standard cells and the SRAMs
import sys

import klayout.db as db

lef_files = lef_files.split()
cell_gds = cell_gds.split()

# Cell layouts, looked up by the DEF's components in place of their LEF abstracts
cell_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
known_cells = {cell.name for layout in cell_layouts for cell in layout.each_cell()}

# DEF reader: wires, vias and pins on the kit's layer numbers, no outlines or placement shapes
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_net_names = False
config.produce_inst_names = False

top_layout = db.Layout()
top_layout.read(def_file, options)
top = top_layout.top_cell()

# Every placed master must have come from a layout, not from its abstract
used = set()
for inst in top.each_inst():
    used.add(inst.cell.name)
missing = sorted(name for name in used if name not in known_cells and not name.startswith("VIA"))
if missing:
    print("stream_gds: no layout for " + ", ".join(missing[:20]))
    sys.exit(1)

# Layers that the map left without a GDS number would be written as layer 0
for index in list(top_layout.layer_indexes()):
    info = top_layout.get_info(index)
    if info.layer < 0:
        print(f"stream_gds: dropping unmapped layer {info}")
        top_layout.delete_layer(index)

top_layout.write(gds_file)
print(f"stream_gds: {top.name}, {len(used)} masters, {top_layout.cells()} cells, written to {gds_file}")
