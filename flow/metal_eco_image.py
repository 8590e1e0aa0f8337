# ============================================================================
# metal_eco_image.py : layout picture with the spare cells used marked
# ============================================================================

# Run by KLayout with the variables of layout_image.py, base_script (its
# path) and use_file, the list of flow/metal_eco.tcl. The unit picture is
# drawn first. The spare groups get small squares, the spare cells used a
# dot, and each new connection a line from its pin's cell to the nearest
# other cell on the net, which is where the router joins it.

import re

import pya

exec(compile(open(base_script).read(), base_script, "exec"))

centres = {}
groups = {}
for name, cell, x, y, orient in components:
    w, h = sizes[cell]
    centres[name] = (x + w / 2, y + h / 2)
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        groups.setdefault(match.group(1), []).append(centres[name])
net_cells = dict(nets)

used = []
links = []
for line in open(use_file):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "cell":
        used.append(words[2].replace("\\", ""))
    elif words[0] == "pin" and words[5] != "-":
        cell = words[2].replace("\\", "")
        others = [other for other in net_cells.get(words[5], []) if other != cell and other in centres]
        if cell not in centres or not others:
            raise RuntimeError("%s/%s has no other cell on %s in %s" % (cell, words[3], words[5], def_file))
        x, y = centres[cell]
        nearest = min(others, key=lambda other: abs(centres[other][0] - x) + abs(centres[other][1] - y))
        links.append((centres[cell], centres[nearest]))
missing = [name for name in used if name not in centres]
if not used or missing:
    raise RuntimeError("spare cells used %d, not in %s: %s" % (len(used), def_file, missing[:3]))

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

square = pya.QPen(pya.QColor("#000000"))
square.setWidthF(0.8 * zoom)
painter.setPen(square)
painter.setBrush(pya.QBrush(pya.QColor("#ffe000")))
side = 3 * zoom
for members in groups.values():
    cx = sum(x for x, y in members) / len(members)
    cy = sum(y for x, y in members) / len(members)
    painter.drawRect(pya.QRectF(to_x(cx) - side / 2, to_y(cy) - side / 2, side, side))

wire = pya.QPen(pya.QColor("#d00000"))
wire.setWidthF(1.2 * zoom)
painter.setPen(wire)
for (x1, y1), (x2, y2) in links:
    painter.drawLine(pya.QPointF(to_x(x1), to_y(y1)), pya.QPointF(to_x(x2), to_y(y2)))

dot = 2.2 * zoom
painter.setBrush(pya.QBrush(pya.QColor("#d00000")))
for name in used:
    x, y = centres[name]
    painter.drawEllipse(pya.QPointF(to_x(x), to_y(y)), dot, dot)

# Legend rows below the base picture's
painter.setPen(square)
painter.setBrush(pya.QBrush(pya.QColor("#ffe000")))
painter.drawRect(pya.QRectF(left + swatch - side / 2, line_y - side / 2, side, side))
draw_text("spare groups (%d)" % len(groups), left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
line_y += row_step
painter.setPen(wire)
painter.setBrush(pya.QBrush(pya.QColor("#d00000")))
painter.drawEllipse(pya.QPointF(left + swatch, line_y), dot, dot)
draw_text("spare cells used (%d)" % len(used), left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
line_y += row_step
painter.drawLine(pya.QPointF(left, line_y), pya.QPointF(left + 2 * swatch, line_y))
draw_text("new connections (%d)" % len(links), left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
painter.end()

if not image.save(image_file, "PNG"):
    raise RuntimeError("could not write %s" % image_file)
print("marked %d spare cells and %d connections and wrote %s" % (len(used), len(links), image_file))
