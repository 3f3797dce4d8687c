import os
import re

import pya

def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_FILE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))
spare_script = os.environ.get("IMAGE_SPARE_SCRIPT")
show_gates = os.environ.get("IMAGE_GATES") == "1"

# DIE AND CORE
# The LEF/DEF reader keeps neither the die area nor the rows, so both are taken from the DEF text.
die = None
rows = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x, y, x + count * step))
if die is None or not rows:
    raise RuntimeError(f"{def_file}: no DIEAREA or no ROW before COMPONENTS")
row_heights = sorted({y for _, y, _ in rows})
row_pitch = min(upper - lower for lower, upper in zip(row_heights, row_heights[1:]))
core = pya.Box(min(r[0] for r in rows), row_heights[0], max(r[2] for r in rows), row_heights[-1] + row_pitch)

# READ PLACEMENT
# Routing, power grid and cell contents are not read, and every instance is reduced to its outline.
# The macros are built from their LEF even though the LEF names a FOREIGN cell, because a
# missing GDS cell would leave an empty ghost cell without a box.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.instance_property_name = "instance"
config.pin_property_name = "pin"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = []
cells = []
islands = {}
spare_cells = 0
functional_gates = []
group_gates = []
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith("RM_IHPSG13_"):
        macros.append((name, master, instance.bbox()))
    elif not re.match(r"sg13g2_(fill|decap)_", master):
        cells.append(instance.bbox())
        if master == "sg13g2_slgcp_1":
            group = re.match(r"u_(core_gate\d|apb_gate)\.u_gate$", name)
            if group:
                group_gates.append((group.group(1), instance.bbox()))
            else:
                functional_gates.append(instance.bbox())
        spare = re.match(r"spare_(.+?)_[a-z0-9]+_\d+$", name)
        if spare:
            islands.setdefault(spare.group(1), pya.Box())
            islands[spare.group(1)] += instance.bbox()
            spare_cells += 1

# Pin shapes sit on the .PIN layers of the top cell, one name property each.
pins = []
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            name = shape.property("pin")
            if name is not None and name not in ("VDD", "VSS"):
                pins.append((name, shape.bbox()))
if not macros or not cells or not pins:
    raise RuntimeError(f"{def_file}: found {len(macros)} macros, {len(cells)} cells, {len(pins)} pins")

# SPARE GRID
# The pitch is read from the script that places the islands, so that the two always agree.
spare_pitch = None
if spare_script:
    text = open(spare_script).read()
    pitch = [re.search(rf"^set pitch_{axis} ([\d.]+)$", text, re.M) for axis in "xy"]
    if None in pitch:
        raise RuntimeError(f"{spare_script}: no pitch_x or pitch_y")
    spare_pitch = [round(float(match.group(1)) / layout.dbu) for match in pitch]

# PIN GROUPS
# Pins are grouped by side and by the name before the first underscore, and clocks and
# resets are pulled out of their groups so that they get their own label.
def pin_side(box):
    distances = {
        "west": box.left - die.left,
        "east": die.right - box.right,
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
    }
    return min(distances, key=distances.get)


groups = {}
for name, box in pins:
    base = re.sub(r"\[\d+\]$", "", name)
    is_clock = re.search(r"clk|rst|reset", base) is not None
    key = (pin_side(box), "clock" if is_clock else base.split("_")[0])
    groups.setdefault(key, []).append((base, box))


def group_label(group, members):
    names = sorted({base for base, _ in members})
    if group == "clock" or len(names) == 1:
        return ", ".join(names)
    return f"{group}_* ({len(members)})"


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


# DRAWING SCALE
# The side margins make room for the widest west and east labels.
label_font = font(16)
metrics = pya.QFontMetrics(label_font)
labels = {key: group_label(key[1], members) for key, members in groups.items()}
label_offset = 26


def side_margin(side):
    widths = [metrics.horizontalAdvance(text) for key, text in labels.items() if key[0] == side]
    return max(widths) + label_offset + 8 if widths else 20


margin_left = side_margin("west")
margin_right = side_margin("east")
margin_top = 70
margin_bottom = 82
scale = (image_width - margin_left - margin_right) / die.width()
image_height = round(die.height() * scale) + margin_top + margin_bottom


def to_x(x):
    return margin_left + (x - die.left) * scale


def to_y(y):
    return margin_top + (die.top - y) * scale


def to_rect(box):
    return pya.QRectF(to_x(box.left), to_y(box.top), box.width() * scale, box.height() * scale)


image = pya.QImage(image_width, image_height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# DIE, CORE AND CELLS
painter.fillRect(to_rect(die), pya.QColor("#f7f7f4"))
cell_color = pya.QColor("#9fb89a")
for box in cells:
    painter.fillRect(to_rect(box), cell_color)
core_pen = pya.QPen(pya.QColor("#888888"))
core_pen.setWidthF(1.0)
core_pen.setStyle(pya.Qt.DashLine)
painter.setPen(core_pen)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(to_rect(core))
die_pen = pya.QPen(pya.QColor("#000000"))
die_pen.setWidthF(1.5)
painter.setPen(die_pen)
painter.drawRect(to_rect(die))

# SPARE GRID LINES
grid_color = pya.QColor(70, 70, 70, 100)
if spare_pitch and islands:
    grid_pen = pya.QPen(grid_color)
    grid_pen.setWidthF(1.0)
    painter.setPen(grid_pen)
    for x in range(core.left + spare_pitch[0], core.right, spare_pitch[0]):
        painter.drawLine(pya.QPointF(to_x(x), to_y(core.top)), pya.QPointF(to_x(x), to_y(core.bottom)))
    for y in range(core.bottom + spare_pitch[1], core.top, spare_pitch[1]):
        painter.drawLine(pya.QPointF(to_x(core.left), to_y(y)), pya.QPointF(to_x(core.right), to_y(y)))

# MACROS
macro_pen = pya.QPen(pya.QColor("#2f4f7a"))
macro_pen.setWidthF(1.2)
for name, master, box in macros:
    rect = to_rect(box)
    painter.setPen(macro_pen)
    painter.setBrush(pya.QBrush(pya.QColor("#b9cbe6")))
    painter.drawRect(rect)
    unit = name.rsplit(".", 1)[0]
    shape = re.search(r"_(\dP)_(\d+x\d+)_", master)
    kind = f"{shape.group(1)} {shape.group(2)}" if shape else master

    # Names that do not fit across a narrow macro are written along it.
    width, height = rect.width, rect.height
    painter.save()
    painter.translate(rect.center())
    if pya.QFontMetrics(font(16, True)).horizontalAdvance(unit) > width - 8 and height > width:
        painter.rotate(-90)
        width, height = height, width
    size = 18
    while size > 9 and pya.QFontMetrics(font(size, True)).horizontalAdvance(unit) > width - 8:
        size -= 1
    painter.setPen(pya.QColor("#10233f"))
    painter.setFont(font(size, True))
    painter.drawText(pya.QRectF(-width / 2, -size - 3, width, size + 3), int(pya.Qt.AlignHCenter | pya.Qt.AlignBottom), unit)
    painter.setFont(font(max(size - 4, 11)))
    painter.drawText(pya.QRectF(-width / 2, 2, width, size), int(pya.Qt.AlignHCenter | pya.Qt.AlignTop), kind)
    painter.restore()

# SPARE ISLANDS
# One marker per island at the centre of its cells, a square on the grid and a larger diamond for
# the islands of twice the mix.
grid_island = ("#ff9800", "#5a2e00")
hot_island = ("#d81b60", "#4a0020")


def island_marker(x, y, hot):
    fill, line = hot_island if hot else grid_island
    pen = pya.QPen(pya.QColor(line))
    pen.setWidthF(1.3)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(pya.QColor(fill)))
    if hot:
        size = 9
        points = [pya.QPointF(x, y - size), pya.QPointF(x + size, y), pya.QPointF(x, y + size), pya.QPointF(x - size, y)]
        painter.drawPolygon(pya.QPolygonF(points))
    else:
        size = 5.5
        painter.drawRect(pya.QRectF(x - size, y - size, 2 * size, 2 * size))


hot_islands = {island for island in islands if not re.match(r"x\d+_y\d+$", island)}
for island, box in sorted(islands.items(), key=lambda item: item[0] in hot_islands):
    center = box.center()
    island_marker(to_x(center.x), to_y(center.y), island in hot_islands)

# CLOCK GATES
# Functional gates are small dots, the group gates larger rings with their names.
functional_color = "#1a237e"
group_color = "#c62828"


def gate_marker(x, y, group):
    if group:
        pen = pya.QPen(pya.QColor(group_color))
        pen.setWidthF(2.5)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 160)))
        painter.drawEllipse(pya.QPointF(x, y), 9, 9)
    else:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(functional_color)))
        painter.drawEllipse(pya.QPointF(x, y), 2.6, 2.6)


if show_gates:
    if not functional_gates or not group_gates:
        raise RuntimeError(f"{def_file}: found {len(functional_gates)} functional and {len(group_gates)} group gates")
    for box in functional_gates:
        gate_marker(to_x(box.center().x), to_y(box.center().y), False)
    painter.setFont(font(14, True))
    for name, box in group_gates:
        x, y = to_x(box.center().x), to_y(box.center().y)
        gate_marker(x, y, True)
        painter.setPen(pya.QColor(group_color).darker(140))
        painter.drawText(pya.QPointF(x + 12, y - 8), name)

# PIN MARKS
palette = ["#1f5fbf", "#2e8b3a", "#7b3fa8", "#d07000", "#00838f", "#8d6e00"]
clock_color = "#d01c1c"
tick = 7
group_names = sorted({group for _, group in groups if group != "clock"})
colors = {key: clock_color if key[1] == "clock" else palette[group_names.index(key[1]) % len(palette)] for key in groups}


def tick_line(side, box, length):
    center = box.center()
    if side == "north":
        return to_x(center.x), to_y(die.top), to_x(center.x), to_y(die.top) - length
    if side == "south":
        return to_x(center.x), to_y(die.bottom), to_x(center.x), to_y(die.bottom) + length
    if side == "west":
        return to_x(die.left), to_y(center.y), to_x(die.left) - length, to_y(center.y)
    return to_x(die.right), to_y(center.y), to_x(die.right) + length, to_y(center.y)


for key in sorted(groups, key=lambda key: key[1] == "clock"):
    length = tick + 4 if key[1] == "clock" else tick
    pen = pya.QPen(pya.QColor(colors[key]))
    pen.setWidthF(1.4)
    painter.setPen(pen)
    for _, box in groups[key]:
        painter.drawLine(*tick_line(key[0], box, length))

# PIN LABELS
# Labels of one side are kept in one line and pushed apart where they overlap, with a
# leader line back to the middle of their pins.
painter.setFont(label_font)
label_gap = 10


def spread(items):
    items.sort(key=lambda item: item[0])
    positions = [center for center, _, _ in items]
    for _ in range(200):
        moved = False
        for index in range(len(items) - 1):
            overlap = (positions[index] + items[index][1] / 2 + label_gap) - (positions[index + 1] - items[index + 1][1] / 2)
            if overlap > 0.01:
                positions[index] -= overlap / 2
                positions[index + 1] += overlap / 2
                moved = True
        if not moved:
            break
    return positions


for side in ("north", "south", "west", "east"):
    keys = [key for key in groups if key[0] == side]
    if not keys:
        continue
    horizontal = side in ("north", "south")
    items = []
    for key in keys:
        boxes = pya.Box()
        for _, box in groups[key]:
            boxes += box
        text = labels[key]
        if horizontal:
            items.append((to_x(boxes.center().x), metrics.horizontalAdvance(text), (key, text, boxes)))
        else:
            items.append((to_y(boxes.center().y), metrics.height(), (key, text, boxes)))
    for position, (center, size, (key, text, boxes)) in zip(spread(items), items):
        pen = pya.QPen(pya.QColor(colors[key]))
        pen.setWidthF(1.0)
        painter.setPen(pen)
        start = tick_line(side, boxes, tick + 1)[2:]
        if side == "north":
            anchor = (position, to_y(die.top) - label_offset + 4)
            rect = pya.QRectF(position - size / 2, anchor[1] - metrics.height(), size, metrics.height())
            align = pya.Qt.AlignHCenter | pya.Qt.AlignBottom
        elif side == "south":
            anchor = (position, to_y(die.bottom) + label_offset - 4)
            rect = pya.QRectF(position - size / 2, anchor[1], size, metrics.height())
            align = pya.Qt.AlignHCenter | pya.Qt.AlignTop
        elif side == "west":
            width = metrics.horizontalAdvance(text)
            anchor = (to_x(die.left) - label_offset + 6, position)
            rect = pya.QRectF(anchor[0] - width - 2, position - size / 2, width, size)
            align = pya.Qt.AlignRight | pya.Qt.AlignVCenter
        else:
            width = metrics.horizontalAdvance(text)
            anchor = (to_x(die.right) + label_offset - 6, position)
            rect = pya.QRectF(anchor[0] + 2, position - size / 2, width, size)
            align = pya.Qt.AlignLeft | pya.Qt.AlignVCenter
        painter.drawLine(pya.QPointF(*start), pya.QPointF(*anchor))
        painter.setPen(pya.QColor(colors[key]).darker(130))
        painter.drawText(rect, int(align), text)

# TITLE AND LEGEND
painter.setPen(pya.QColor("#000000"))
painter.setFont(font(18, True))
title = f"{top.name}   {die.width() * layout.dbu:,.0f} x {die.height() * layout.dbu:,.0f} um"
painter.drawText(pya.QPointF(margin_left, 24), title)
painter.setFont(font(15))
summary = f"{len(macros)} SRAM macros, {len(cells):,} standard cells without fill"
if islands:
    summary += f" ({spare_cells:,} spare cells in {len(islands)} islands)"
if show_gates:
    summary += f", {len(functional_gates)} functional clock gates"
summary += ", no routing or power grid"
painter.drawText(pya.QPointF(margin_left + pya.QFontMetrics(font(18, True)).horizontalAdvance(title) + 24, 24), summary)

# The legend runs along the bottom, below the south pin labels.
legend = [
    ("SRAM macro", "box", "#b9cbe6", "#2f4f7a"),
    ("standard cells", "box", cell_color.name(), cell_color.name()),
    ("core", "dash", None, "#888888"),
    ("clock and reset pins", "tick", None, clock_color),
]
if islands:
    legend += [("spare island", "square", None, None), ("hot spare island (double mix)", "diamond", None, None)]
    if spare_pitch:
        legend.append((f"spare grid {spare_pitch[0] * layout.dbu:.0f} x {spare_pitch[1] * layout.dbu:.0f} um",
                       "line", None, None))
if show_gates:
    legend += [("functional clock gate", "gate", None, None), ("group clock gate", "group gate", None, None)]
painter.setFont(label_font)
x = image_width - margin_right
baseline = image_height - 12
for text, style, fill, line in reversed(legend):
    x -= metrics.horizontalAdvance(text) + 34
    if style in ("square", "diamond"):
        island_marker(x + 8, baseline - 6, style == "diamond")
    elif style in ("gate", "group gate"):
        gate_marker(x + 8, baseline - 6, style == "group gate")
    else:
        pen = pya.QPen(grid_color if style == "line" else pya.QColor(line))
        pen.setWidthF(2.0 if style == "line" else 1.4)
        if style == "dash":
            pen.setStyle(pya.Qt.DashLine)
        painter.setPen(pen)
        if style == "tick":
            painter.drawLine(pya.QPointF(x + 8, baseline - 14), pya.QPointF(x + 8, baseline + 2))
        elif style == "line":
            painter.drawLine(pya.QPointF(x, baseline - 6), pya.QPointF(x + 16, baseline - 6))
        else:
            painter.setBrush(pya.QBrush(pya.QColor(fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(pya.QRectF(x, baseline - 13, 16, 13))
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(x + 22, baseline), text)

painter.end()
if not image.save(image_file, "PNG"):
    raise RuntimeError(f"cannot write {image_file}")
print(f"{image_file}: {image_width} x {image_height}, {len(macros)} macros, {len(cells)} cells, {len(pins)} pins, "
      f"{len(islands)} spare islands, {len(functional_gates)} functional gates")
