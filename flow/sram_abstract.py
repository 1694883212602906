import re

import pya

# INPUTS
# Given by klayout -rd: lef_in (the kit's abstract), gds (the macro's own layout), lef_out, report and band (um).
# The copy differs from the kit's abstract in two ways. Every input pin gets a gate area of 0.06 um2, since the kit
# gives none and antenna repair would not see the long nets into the macro. Within the band along the north and
# south edges, the met3 obstruction is the macro's own met3 and no more: the kit's abstract obstructs met3 from
# 0.62 um inside those edges, where the layout has none before its ground ring at 1.36 um, and that would keep a
# via3 off the met4 edge pins.
band_depth = float(band)
text = open(lef_in).read()
macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())

# MACRO LAYOUT
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(macro)
dbu = layout.dbu
outline = cell.bbox()
if abs(outline.width() * dbu - width) > 1e-6 or abs(outline.height() * dbu - height) > 1e-6 or outline.left or outline.bottom:
    raise RuntimeError(f"{macro}: layout outline {outline} does not match the abstract's size {width} x {height}")
met3 = pya.Region(cell.begin_shapes_rec(layout.layer(70, 20))).merged()
met4 = pya.Region(cell.begin_shapes_rec(layout.layer(71, 20))).merged()
to_dbu = lambda value: int(round(value / dbu))

# ABSTRACT SHAPES
# Pin rectangles by layer, and the obstruction's met3 rectangles.
def rects(block):
    return [tuple(float(v) for v in found) for found in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", block)]

pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    for layer, block in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
        pins.setdefault(name, []).extend((layer, rect) for rect in rects(block))
obstruction = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.M | re.S)
layers = re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|$)", obstruction.group(2), re.S)
kit_met3 = pya.Region()
for layer, block in layers:
    if layer == "met3":
        for x0, y0, x1, y1 in rects(block):
            kit_met3.insert(pya.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
kit_met3.merge()

# EDGE BANDS
bands = pya.Region()
bands.insert(pya.Box(0, 0, outline.right, to_dbu(band_depth)))
bands.insert(pya.Box(0, outline.top - to_dbu(band_depth), outline.right, outline.top))
pin_met3 = pya.Region()
for name, shapes in pins.items():
    for layer, (x0, y0, x1, y1) in shapes:
        if layer == "met3":
            pin_met3.insert(pya.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
new_met3 = ((kit_met3 - bands) + ((met3 & bands) - pin_met3)).merged()

def boxes(region):
    found = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if piece.num_points() != 4 or piece.area() != box.area():
                raise RuntimeError(f"{macro}: met3 obstruction piece {piece} is not a rectangle")
            found.append(box)
    return sorted(found, key=lambda box: (box.bottom, box.left))

# WRITE THE COPY
new_layers = []
for layer, block in layers:
    if layer == "met3":
        block = "\n" + "".join(f"      RECT  {b.left * dbu:.3f} {b.bottom * dbu:.3f} {b.right * dbu:.3f} {b.top * dbu:.3f} ;\n"
                               for b in boxes(new_met3))
    new_layers.append(f"   LAYER  {layer} ;{block.rstrip()}\n")
copy = text[:obstruction.start(2)] + "".join(new_layers) + text[obstruction.end(2):]
copy = re.sub(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", copy)
open(lef_out, "w").write(copy)

# FIGURES
# The layout's nearest met3 to the north and south edges, the kit's obstruction there, and how far the met4 of each
# edge pin runs straight into the macro over the pin's width.
def nearest(region, edge):
    distances = [polygon.bbox().bottom if edge == "south" else outline.top - polygon.bbox().top for polygon in region.each()]
    return min(distances) * dbu if distances else float("inf")

edge_pins = []
for name, shapes in pins.items():
    for layer, (x0, y0, x1, y1) in shapes:
        if layer == "met4" and (y0 == 0.0 or abs(y1 - height) < 1e-6):
            column = pya.Region(pya.Box(to_dbu(x0), 0, to_dbu(x1), outline.top))
            edge = "south" if y0 == 0.0 else "north"
            uncovered = column - met4
            if edge == "south":
                depth = min((polygon.bbox().bottom for polygon in uncovered.each()), default=outline.top)
            else:
                depth = outline.top - max((polygon.bbox().top for polygon in uncovered.each()), default=0)
            edge_pins.append((name, edge, (y1 - y0), depth * dbu))
with open(report, "w") as out:
    out.write(f"{macro} {width:.2f} x {height:.2f} um\n")
    for edge in ("south", "north"):
        side = pya.Region(pya.Box(0, 0, outline.right, outline.top // 2)) if edge == "south" else \
            pya.Region(pya.Box(0, outline.top // 2, outline.right, outline.top))
        out.write(f"  {edge} edge: layout met3 from {nearest(met3 & side, edge):.2f} um, "
                  f"abstract met3 obstruction from {nearest(kit_met3 & side, edge):.2f} um in the kit's view, "
                  f"{nearest(new_met3 & side, edge):.2f} um in the copy and the supply ring from {nearest(pin_met3 & side, edge):.2f} um\n")
        depths = [depth for name, pin_edge, abstract, depth in edge_pins if pin_edge == edge]
        if depths:
            abstract = [abstract for name, pin_edge, abstract, depth in edge_pins if pin_edge == edge]
            out.write(f"  {edge} edge: {len(depths)} met4 pins, {min(abstract):.2f} um deep in the abstract, "
                      f"layout met4 straight over the pin {min(depths):.2f} to {max(depths):.2f} um deep\n")
    out.write(f"  met3 obstruction rectangles: kit {sum(len(rects(block)) for layer, block in layers if layer == 'met3')}, "
              f"copy {len(boxes(new_met3))}\n")
