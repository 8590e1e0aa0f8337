# ============================================================================
# layout_image.py : picture of the placed units, SRAMs and ports
# ============================================================================

# Run by KLayout with -rd def_file, lyt_file, lef_files, image_file and
# width (lyt_file is not read). The DEF is read as text and drawn with
# QPainter, which is far faster than KLayout's DEF reader at this size.
# The wiring is left out because at 800 pixels it only greys the units and
# doubles the size of the PNG.

import os
import re
import time

import pya

started = time.time()

# ============================================================================
# Cell sizes
# ============================================================================

sizes = {}
blocks = set()
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(macro)

# ============================================================================
# DEF
# ============================================================================

components = []
pins = []
nets = []
die = None
design = "layout"
scale_def = 1000.0
section = None
statement = []
net_cells = None
connecting = False

for line in open(def_file):
    words = line.split()
    if not words:
        continue
    head = words[0]

    if section is None:
        if head == "DESIGN":
            design = words[1]
        elif head == "UNITS":
            scale_def = float(words[3])
        elif head == "DIEAREA":
            die = [int(words[2]) / scale_def, int(words[3]) / scale_def,
                   int(words[6]) / scale_def, int(words[7]) / scale_def]
        elif head in ("COMPONENTS", "PINS", "NETS"):
            section = head
        continue

    if head == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue

    if section == "NETS":
        # Connections come before the first '+', the wiring after it.
        if head == "-":
            net_cells = []
            nets.append((words[1], net_cells))
            connecting = True
            words = words[2:]
        if not connecting:
            continue
        for index, word in enumerate(words):
            if word == "+" or word == ";":
                connecting = False
                break
            if word == "(" and words[index + 1] != "PIN":
                net_cells.append(words[index + 1].replace("\\", ""))
        continue

    statement.extend(words)
    if words[-1] != ";":
        continue
    if section == "COMPONENTS" and statement[0] == "-":
        for key in ("PLACED", "FIXED"):
            if key in statement:
                at = statement.index(key)
                components.append((statement[1].replace("\\", ""), statement[2],
                                   int(statement[at + 2]) / scale_def,
                                   int(statement[at + 3]) / scale_def,
                                   statement[at + 5]))
                break
    elif section == "PINS" and statement[0] == "-" and "SPECIAL" not in statement:
        for key in ("PLACED", "FIXED"):
            if key in statement:
                at = statement.index(key)
                pins.append((statement[1], int(statement[at + 2]) / scale_def,
                             int(statement[at + 3]) / scale_def))
                break
    statement = []

if die is None or not components or not pins:
    raise RuntimeError("%s has no DIEAREA, COMPONENTS or PINS" % def_file)
missing = sorted(set(cell for name, cell, x, y, orient in components) - set(sizes))
if missing:
    raise RuntimeError("no LEF size for %d cell types, such as %s" % (len(missing), missing[0]))

print("read %d components, %d pins and %d nets in %.1f s"
      % (len(components), len(pins), len(nets), time.time() - started))

# ============================================================================
# Units
# ============================================================================

unit_patterns = [
    (re.compile(r"gen_bank\[(\d+)\]\."), "bank %s"),
    (re.compile(r"gen_lane\[(\d+)\]\."), "lane %s"),
    (re.compile(r"(u_training|u_sampler|u_config|u_ingress|u_output|u_dispatch|u_reset"
                r"|u_request_crossbar|u_response_crossbar)[.\[$]"), None),
]
clock_pattern = re.compile(r"(clkbuf|clock_root|clkload)")
buffer_pattern = re.compile(r"(hold|rebuffer|input|output|load_slew|split|wire|max_length"
                            r"|scan_out_buffer|scan_en_port)\d")
physical_pattern = re.compile(r"(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    for pattern, label in unit_patterns:
        match = pattern.match(name)
        if match:
            return label % match.group(1) if label else match.group(1)[2:].replace("_", " ")
    return None


kinds = {}
macros = []
for name, cell, x, y, orient in components:
    if cell in blocks:
        macros.append((name, cell, x, y, orient))
        kinds[name] = unit_of(name) or "sram"
    elif physical_pattern.match(cell):
        kinds[name] = "physical"
    elif clock_pattern.match(name):
        kinds[name] = "clock tree"
    elif buffer_pattern.match(name):
        kinds[name] = "buffers"
    else:
        kinds[name] = unit_of(name)

# Synthesis leaves most gates without a hierarchical name. Such a gate
# takes the unit that most of its named neighbours have, over small signal
# nets only, so the clock, reset and scan trees don't pull units together.
neighbours = {}
for net, cells in nets:
    if len(cells) < 2 or len(cells) > 40 or net.startswith(("clk", "clknet", "scan_en", "rst_n")):
        continue
    for cell in cells:
        if cell in kinds and kinds[cell] is None:
            neighbours.setdefault(cell, []).extend(c for c in cells if c != cell)

inferred = 0
for sweep in range(30):
    updates = {}
    for cell, others in neighbours.items():
        if kinds[cell] is not None:
            continue
        votes = {}
        for other in others:
            unit = kinds.get(other)
            if unit and unit not in ("physical", "clock tree", "buffers", "sram"):
                votes[unit] = votes.get(unit, 0) + 1
        if votes:
            updates[cell] = max(sorted(votes), key=votes.get)
    if not updates:
        break
    kinds.update(updates)
    inferred += len(updates)

counts = {}
for name, kind in kinds.items():
    counts[kind] = counts.get(kind, 0) + 1
print("inferred the unit of %d cells in %d rounds" % (inferred, sweep + 1))
for kind in sorted(counts, key=str):
    print("  %-20s %d" % (kind, counts[kind]))

# ============================================================================
# Colours and geometry
# ============================================================================

bank_colours = ["#1d4f91", "#3f9fd8", "#2f6fd0", "#41b6c4", "#4f8ad1", "#1f78b4", "#6baed6", "#225ea8"]
lane_colours = ["#e6550d", "#fdb913", "#d62728", "#fc8d9c", "#8c510a", "#ffbb78", "#f781bf", "#7f0000"]
unit_colours = [
    ("training", "#2ca02c"),
    ("sampler", "#9467bd"),
    ("config", "#bcbd22"),
    ("ingress", "#1b9e77"),
    ("output", "#1a1a8c"),
    ("request crossbar", "#8c6d31"),
    ("response crossbar", "#4a1486"),
    ("dispatch", "#5ef2b3"),
    ("reset", "#000000"),
]
grey_colours = [
    ("clock tree", "#555555"),
    ("buffers", "#8a8a8a"),
    (None, "#8a8a8a"),
    ("physical", "#e4e4e4"),
]
port_colours = [
    ("clk", "#d7191c"),
    ("obs_", "#1b9e77"),
    ("stat_", "#d95f02"),
    ("cand_", "#7570b3"),
    ("scan_", "#e7298a"),
    ("rst_n", "#66a61e"),
]

colours = dict(unit_colours + grey_colours)
for unit in counts:
    if unit and unit.startswith("bank "):
        colours[unit] = bank_colours[int(unit[5:]) % len(bank_colours)]
    elif unit and unit.startswith("lane "):
        colours[unit] = lane_colours[int(unit[5:]) % len(lane_colours)]


def rgb(colour):
    return int(colour[1:3], 16), int(colour[3:5], 16), int(colour[5:7], 16)


zoom = int(width) / 800.0
margin_left = 40 * zoom
margin_top = 26 * zoom
margin_bottom = 30 * zoom
legend_width = 150 * zoom
gap = 16 * zoom
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = (int(width) - margin_left - gap - legend_width - 6 * zoom) / die_width
image_width = int(width)
image_height = int(margin_top + die_height * scale + margin_bottom)


def to_x(x):
    return margin_left + (x - die[0]) * scale


def to_y(y):
    return margin_top + (die[3] - y) * scale


def outline(cell, x, y, orient):
    w, h = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h

# ============================================================================
# Cells as a coverage map
# ============================================================================

# Each pixel takes the colour of the unit with most cell area around it,
# lighter where that logic is sparse among the fill. Cells are far smaller
# than a pixel, so a plain blend of their colours gives a mottled grey.
columns = int(die_width * scale) + 1
rows = int(die_height * scale) + 1
physical = [0.0] * (columns * rows)
unit_area = {}
unit_names = sorted(set(kinds.values()) - {"physical"}, key=str)
unit_index = dict((unit, index) for index, unit in enumerate(unit_names))
slots = len(unit_names)
kernel = [(dx - 2, dy - 2, wx * wy) for dx, wx in enumerate((1, 4, 6, 4, 1)) for dy, wy in enumerate((1, 4, 6, 4, 1))]

for name, cell, x, y, orient in components:
    if cell in blocks:
        continue
    x1, y1, x2, y2 = outline(cell, x, y, orient)
    kind = kinds[name]
    if kind != "physical":
        column = int(((x1 + x2) / 2 - die[0]) * scale)
        row = int((die[3] - (y1 + y2) / 2) * scale)
        area = (x2 - x1) * (y2 - y1) * scale * scale / 256
        slot = unit_index[kind]
        for dx, dy, weight in kernel:
            if 0 <= column + dx < columns and 0 <= row + dy < rows:
                key = ((row + dy) * columns + column + dx) * slots + slot
                unit_area[key] = unit_area.get(key, 0.0) + weight * area
        continue
    left = (x1 - die[0]) * scale
    right = (x2 - die[0]) * scale
    top = (die[3] - y2) * scale
    bottom = (die[3] - y1) * scale
    for row in range(max(int(top), 0), min(int(bottom) + 1, rows)):
        height = min(bottom, row + 1) - max(top, row)
        if height <= 0:
            continue
        for column in range(max(int(left), 0), min(int(right) + 1, columns)):
            physical[row * columns + column] += (min(right, column + 1) - max(left, column)) * height

logic = [0.0] * (columns * rows)
dominant = [None] * (columns * rows)
strongest = [0.0] * (columns * rows)
for key, area in unit_area.items():
    pixel, slot = divmod(key, slots)
    logic[pixel] += area
    if area > strongest[pixel]:
        strongest[pixel] = area
        dominant[pixel] = unit_names[slot]

# Four steps of density keep the areas flat, which reads better and keeps
# the PNG small.
fill_rgb = rgb(colours["physical"])
shades = {}
for unit in unit_names:
    r, g, b = rgb(colours.get(unit, colours[None]))
    shades[unit] = [0xff000000 | int(fill_rgb[0] + (r - fill_rgb[0]) * t) << 16
                    | int(fill_rgb[1] + (g - fill_rgb[1]) * t) << 8
                    | int(fill_rgb[2] + (b - fill_rgb[2]) * t) for t in (0.45, 0.65, 0.85, 1.0)]
fill_pixel = 0xff000000 | fill_rgb[0] << 16 | fill_rgb[1] << 8 | fill_rgb[2]

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffffff)
offset_x = int(round(margin_left))
offset_y = int(round(margin_top))
for row in range(rows):
    for column in range(columns):
        pixel = row * columns + column
        total = logic[pixel] + physical[pixel]
        if total < 0.3:
            continue
        density = logic[pixel] / max(total, 1.0)
        if density < 0.1:
            colour = fill_pixel
        else:
            colour = shades[dominant[pixel]][min(int(density * 5), 3)]
        image.setPixel(offset_x + column, offset_y + row, colour)
print("cells drawn at %.1f s" % (time.time() - started))

# ============================================================================
# Text
# ============================================================================

# QPainter's own fonts need a GUI application, which klayout -zz lacks, so
# labels are drawn from KLayout's polygon font (capitals only).
font = pya.TextGenerator.default_generator()
cap_height = font.text("H", 0.001, 1.0).bbox().height()
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def text_path(text, height):
    region = font.text(text.upper(), 0.001, 1.0)
    factor = height / cap_height
    path = pya.QPainterPath()
    for polygon in region.each():
        contours = [polygon.each_point_hull()]
        contours += [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
        for contour in contours:
            path.addPolygon(pya.QPolygonF([pya.QPointF(p.x * factor, -p.y * factor) for p in contour]))
            path.closeSubpath()
    return path, region.bbox().width() * factor


def text_length(text, height):
    return font.text(text.upper(), 0.001, 1.0).bbox().width() * height / cap_height


def draw_text(text, x, y, height, colour, align=0.0, angle=0.0, halo=None):
    path, length = text_path(text, height)
    painter.save()
    painter.translate(pya.QPointF(x, y))
    painter.rotate(angle)
    painter.translate(pya.QPointF(-align * length, height / 2))
    if halo:
        pen = pya.QPen(pya.QColor(halo))
        pen.setWidthF(height * 0.35)
        pen.setJoinStyle(pya.Qt.RoundJoin)
        painter.strokePath(path, pen)
    painter.fillPath(path, pya.QBrush(pya.QColor(colour)))
    painter.restore()


def box(x1, y1, x2, y2, fill, edge=None, line=1.0):
    rectangle = pya.QRectF(to_x(x1), to_y(y2), (x2 - x1) * scale, (y2 - y1) * scale)
    painter.fillRect(rectangle, pya.QColor(fill))
    if edge:
        pen = pya.QPen(pya.QColor(edge))
        pen.setWidthF(line * zoom)
        painter.setPen(pen)
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawRect(rectangle)

# ============================================================================
# Die and SRAMs
# ============================================================================

box(die[0], die[1], die[2], die[3], pya.QColor(0, 0, 0, 0), "#555555", 1.0)


def luminance(colour):
    r, g, b = rgb(colour)
    return 0.299 * r + 0.587 * g + 0.114 * b


for name, cell, x, y, orient in macros:
    unit = kinds[name]
    colour = colours.get(unit, "#3a4a6b")
    x1, y1, x2, y2 = outline(cell, x, y, orient)
    box(x1, y1, x2, y2, colour, "#222222", 0.8)
    label = unit if unit != "sram" else cell
    across = (x2 - x1) * scale
    along = (y2 - y1) * scale
    ratio = text_length(label, 1.0)
    upright = along > across
    if upright:
        across, along = along, across
    height = min(9 * zoom, 0.9 * across / ratio, 0.6 * along)
    flat = min(9 * zoom, 0.9 * along / ratio, 0.6 * across)
    if upright and flat >= 0.75 * height:
        upright, height = False, flat
    ink = "#111111" if luminance(colour) > 150 else "#ffffff"
    draw_text(label, to_x((x1 + x2) / 2), to_y((y1 + y2) / 2), height, ink, 0.5, -90 if upright else 0)

# ============================================================================
# Unit names over their cells
# ============================================================================

# A unit without SRAMs is named near its densest cells: where the name
# covers no SRAM and no other name if it can, else no other name.
bin_size = 24.0 / scale
label_height = 7 * zoom
peaks = {}
for name, cell, x, y, orient in components:
    unit = kinds[name]
    if unit in ("physical", "clock tree", "buffers", None) or cell in blocks:
        continue
    key = (unit, int((x - die[0]) / bin_size), int((y - die[1]) / bin_size))
    peaks[key] = peaks.get(key, 0) + 1

placed = []
blocked = []
for name, cell, x, y, orient in macros:
    x1, y1, x2, y2 = outline(cell, x, y, orient)
    blocked.append((to_x(x1), to_y(y2), to_x(x2), to_y(y1)))
macro_units = set(kinds[name] for name, cell, x, y, orient in macros)

for unit in sorted(set(unit for unit, column, row in peaks)):
    if unit in macro_units or counts.get(unit, 0) < 100:
        continue
    half_x = text_length(unit, label_height) / 2 + 2 * zoom
    half_y = label_height / 2 + 2 * zoom
    candidates = sorted(((count, column, row) for (other, column, row), count in peaks.items() if other == unit),
                        reverse=True)
    spots = []
    for count, column, row in candidates:
        if count < 0.4 * candidates[0][0]:
            break
        x = min(max(to_x(die[0] + (column + 0.5) * bin_size), to_x(die[0]) + half_x), to_x(die[2]) - half_x)
        y = min(max(to_y(die[1] + (row + 0.5) * bin_size), to_y(die[3]) + half_y), to_y(die[1]) - half_y)
        spots.append((x - half_x, y - half_y, x + half_x, y + half_y))
    for avoid in (placed + blocked, placed, []):
        free = [spot for spot in spots if not any(spot[0] < other[2] and other[0] < spot[2]
                                                  and spot[1] < other[3] and other[1] < spot[3] for other in avoid)]
        if free:
            break
    spot = free[0]
    placed.append(spot)
    draw_text(unit, (spot[0] + spot[2]) / 2, (spot[1] + spot[3]) / 2, label_height, "#111111", 0.5, 0, "#ffffff")

# ============================================================================
# Ports
# ============================================================================

tick = 6 * zoom
groups = {}
for name, x, y in pins:
    group = next((prefix for prefix, colour in port_colours if name.startswith(prefix)), None)
    if group is None:
        continue
    distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
    side = "LRBT"[distances.index(min(distances))]
    groups.setdefault((group, side), []).append((to_x(x), to_y(y)))

for (group, side), points in sorted(groups.items()):
    colour = dict(port_colours)[group]
    pen = pya.QPen(pya.QColor(colour))
    pen.setWidthF(1.2 * zoom)
    painter.setPen(pen)
    edge = {"L": to_x(die[0]), "R": to_x(die[2]), "B": to_y(die[1]), "T": to_y(die[3])}[side]
    outward = {"L": -1, "R": 1, "B": 1, "T": -1}[side]
    lines = []
    for px, py in points:
        if side in "LR":
            lines.append(pya.QLineF(edge, py, edge + outward * tick, py))
        else:
            lines.append(pya.QLineF(px, edge, px, edge + outward * tick))
    painter.drawLines_f(lines)

    label = group.upper() + ("*" if group.endswith("_") else "")
    height = 7 * zoom
    away = edge + outward * (tick + 3 * zoom + height / 2)
    if group == "clk":
        # The clock gets an arrow as well as its tick.
        px, py = points[0]
        size = 5 * zoom
        arrow = [pya.QPointF(edge, py), pya.QPointF(edge + outward * 2 * size, py - size),
                 pya.QPointF(edge + outward * 2 * size, py + size)]
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawPolygon(pya.QPolygonF(arrow))
        draw_text("CLK", edge + outward * (2 * size + 2 * zoom), py, 8 * zoom, colour, 1.0 if outward < 0 else 0.0)
        continue
    if side in "LR":
        middle = sum(py for px, py in points) / len(points)
        draw_text(label, away, middle, height, colour, 0.5, -90 if side == "L" else 90)
    else:
        middle = sum(px for px, py in points) / len(points)
        draw_text(label, middle, away, height, colour, 0.5)

# ============================================================================
# Legend
# ============================================================================

left = to_x(die[2]) + gap
line_y = margin_top + 4 * zoom
row_step = 13 * zoom
swatch = 8 * zoom
run = os.path.basename(os.path.dirname(os.path.abspath(def_file)))


def legend_row(label, swatches):
    global line_y
    for index, colour in enumerate(swatches):
        painter.fillRect(pya.QRectF(left + index * swatch, line_y - swatch / 2, swatch, swatch), pya.QColor(colour))
    pen = pya.QPen(pya.QColor("#777777"))
    pen.setWidthF(0.5 * zoom)
    painter.setPen(pen)
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(pya.QRectF(left, line_y - swatch / 2, len(swatches) * swatch, swatch))
    draw_text(label, left + len(swatches) * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
    line_y += row_step


draw_text(design, left, line_y, 10 * zoom, "#111111")
line_y += 16 * zoom
draw_text("run " + run, left, line_y, 7 * zoom, "#555555")
line_y += 20 * zoom

for family in ("bank", "lane"):
    members = sorted(int(unit[5:]) for unit in counts if unit and unit.startswith(family + " "))
    if members:
        legend_row("%s %d-%d" % (family, members[0], members[-1]),
                   [colours["%s %d" % (family, index)] for index in members])
for unit, colour in unit_colours:
    if unit in counts:
        legend_row(unit, [colour])
legend_row("clock tree", [colours["clock tree"]])
legend_row("buffers, no unit", [colours["buffers"]])
legend_row("taps and fill", [colours["physical"]])
line_y += 8 * zoom

for group, colour in port_colours:
    painter.fillRect(pya.QRectF(left, line_y - 1.2 * zoom, 2 * swatch, 2.4 * zoom), pya.QColor(colour))
    label = group + "* ports" if group.endswith("_") else group
    draw_text(label, left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
    line_y += row_step
line_y += 8 * zoom

cells = sum(1 for name, cell, x, y, orient in components if kinds[name] != "physical" and cell not in blocks)
for note in ("%d cells, %d srams" % (cells, len(macros)),
             "gates without a unit name",
             "take the unit of their nets",
             "wiring not drawn"):
    draw_text(note, left, line_y, 6 * zoom, "#555555")
    line_y += 11 * zoom

painter.end()
if not image.save(image_file, "PNG"):
    raise RuntimeError("could not write %s" % image_file)
print("wrote %s at %.1f s" % (image_file, time.time() - started))
