import json
import os
import re

import pya

def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_FILE"]
plan = json.load(open(os.environ["IMAGE_PLAN"]))
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))
routed = set(plan["changed_nets"]) | {line.strip() for line in open(os.environ["IMAGE_RELEASED"]) if line.strip()}
used = set(plan["spares"])

# READ LAYOUT
# Cells come as outlines, and only the wires of the patch's nets are kept.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.instance_property_name = "instance"
config.net_property_name = "net"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = []
cells = []
spares = []
patch = []
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith("RM_IHPSG13_"):
        macros.append(instance.bbox())
    elif name in used:
        patch.append(instance.bbox())
    elif name.startswith("spare_"):
        spares.append(instance.bbox())
    elif not re.match(r"sg13g2_(fill|decap)_", master):
        cells.append(instance.bbox())
if len(patch) != len(used):
    raise RuntimeError(f"{def_file}: {len(patch)} of the {len(used)} used spares found")

wires = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    match = re.match(r"(Metal\d|TopMetal\d)$", info.name or "")
    if not match:
        continue
    for shape in top.shapes(layer_index).each():
        if shape.property("net") in routed:
            wires.setdefault(match.group(1), []).append(shape.bbox())
if not wires:
    raise RuntimeError(f"{def_file}: no wire of the patch's nets")

# WINDOW
# The picture shows the patch's extent with a margin of 60 um.
window = pya.Box()
for box in patch:
    window += box
for boxes in wires.values():
    for box in boxes:
        window += box
window = window.enlarged(round(60 / layout.dbu))
margin = 40
scale = (image_width - 2 * margin) / window.width()
image_height = round(window.height() * scale) + 2 * margin + 40


def to_rect(box):
    return pya.QRectF(margin + (box.left - window.left) * scale, margin + (window.top - box.top) * scale,
                      max(box.width() * scale, 1.0), max(box.height() * scale, 1.0))


image = pya.QImage(image_width, image_height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# CELLS
for box in cells:
    painter.fillRect(to_rect(box), pya.QColor("#d5ded2"))
for box in macros:
    painter.fillRect(to_rect(box), pya.QColor("#b9cbe6"))
for box in spares:
    painter.fillRect(to_rect(box), pya.QColor("#f2b05e"))

# PATCH
colors = {"Metal1": "#7a7a7a", "Metal2": "#1f5fbf", "Metal3": "#2e8b3a", "Metal4": "#7b3fa8", "Metal5": "#d07000"}
for layer in sorted(wires):
    color = pya.QColor(colors.get(layer, "#000000"))
    for box in wires[layer]:
        painter.fillRect(to_rect(box), color)
for box in patch:
    painter.fillRect(to_rect(box), pya.QColor("#d01c1c"))

# LEGEND
legend = [("#d5ded2", "cells"), ("#b9cbe6", "SRAMs"), ("#f2b05e", "free spares"),
          ("#d01c1c", "used spares")] + [(colors[layer], f"{layer} of the patch") for layer in sorted(wires)]
font = pya.QFont("DejaVu Sans")
font.setPixelSize(15)
painter.setFont(font)
x = margin
y = image_height - 30
for color, text in legend:
    painter.fillRect(pya.QRectF(x, y, 14, 14), pya.QColor(color))
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(x + 20, y + 12), text)
    x += 40 + pya.QFontMetrics(font).horizontalAdvance(text)
painter.end()
image.save(image_file)
print(f"wrote {image_file}: {len(patch)} used spares, wires on {', '.join(sorted(wires))}")
