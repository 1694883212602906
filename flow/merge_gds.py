import pya

# INPUTS
# Given by klayout -rd: def_file, gds_file, lyt, lefs and layouts (comma-separated lists).
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

# CELL LAYOUTS
# Every macro comes from its own GDS by name, also where its LEF has no FOREIGN statement, as the SRAMs' lack.
config.macro_resolution_mode = 2
macro_layouts = []
for path in layouts.split(","):
    cells = pya.Layout()
    cells.read(path)
    macro_layouts.append(cells)
config.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PIN SHAPES
# The design's own pins are written on the pin datatype only. Copy them to the drawing datatype, so that a wire
# of the level above that ends on a pin meets metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"pin shapes copied to drawing: {copied}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty))}")

# No write time in the library header, so that the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
