import pya

# INPUTS
# Given by klayout -rd: gds_file, image, offset, pitch and width (the reserved met4 tracks, um).
offset, pitch, width = float(offset), float(pitch), float(width)
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
met3 = layout.layer(70, 20)
via3 = layout.layer(70, 44)
met4 = layout.layer(71, 20)
labels = layout.layer(71, 5)

# WINDOW
# The south edge of the westmost SRAM in the south row, centred on the westmost met4 pin there that stands on a
# reserved track and has a via3 on it. The macro has no via3 of its own within 1.06 um of the edge.
macros = sorted((inst for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram")),
                key=lambda inst: (inst.bbox().bottom, inst.bbox().left))
macro = macros[0]
outline = macro.bbox()
center = None
for shape in macro.cell.shapes(labels).each():
    if not shape.is_text() or shape.text.y > 2000:
        continue
    x = (macro.trans * pya.Point(shape.text.x, shape.text.y)).x
    track = offset / dbu + round((x * dbu - offset) / pitch) * pitch / dbu
    on_track = abs(track - x) < (width / 2 + 0.19) / dbu
    pin_area = pya.Box(x - 190, outline.bottom, x + 190, outline.bottom + 1060)
    escaped = not pya.Region(top.begin_shapes_rec_touching(via3, pin_area)).is_empty()
    if on_track and escaped and (center is None or x < center):
        center = x
if center is None:
    raise RuntimeError("no SRAM pin on a reserved track with a via3 on it")
window = pya.Box(center - 9000, outline.bottom - 4000, center + 9000, outline.bottom + 2500)
print(f"window at the south edge of {macro.cell.name} at ({outline.left * dbu:.2f}, {outline.bottom * dbu:.2f}): "
      f"{window.left * dbu:.2f} {window.bottom * dbu:.2f} {window.right * dbu:.2f} {window.top * dbu:.2f} um")

# CLIP
# met3, via3 and met4 of the window, the macro outline, and the reserved tracks outside every SRAM outline.
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("sram_edge")
outlines = pya.Region([inst.bbox() for inst in macros])
for number, (name, source) in enumerate((("met3", met3), ("via3", via3), ("met4", met4))):
    target = picture.layer(pya.LayerInfo(number, 0, name))
    region = pya.Region(top.begin_shapes_rec_touching(source, window)) & pya.Region(window)
    cell.shapes(target).insert(region)
cell.shapes(picture.layer(pya.LayerInfo(3, 0, "SRAM outline"))).insert(
    (pya.Region(outline) - pya.Region(outline.enlarged(-30, -30))) & pya.Region(window))
tracks = pya.Region()
first = int((window.left * dbu - offset) // pitch)
for k in range(first, first + int(window.width() * dbu / pitch) + 2):
    x = round((offset + k * pitch) / dbu)
    tracks.insert(pya.Box(x - round(width / 2 / dbu), window.bottom, x + round(width / 2 / dbu), window.top))
cell.shapes(picture.layer(pya.LayerInfo(4, 0, "reserved tracks"))).insert((tracks & pya.Region(window)) - outlines)

# IMAGE
view = pya.LayoutView()
index = view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {"met3": (0x3070e0, 5), "met4": (0x30a040, 9), "via3": (0x202020, 0),
          "SRAM outline": (0x000000, 0), "reserved tracks": (0xe03020, 2)}
for info_index in picture.layer_indexes():
    info = picture.get_info(info_index)
    color, pattern = styles[info.name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.transparent = info.name not in ("via3", "SRAM outline")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(image, 1440, 520)
