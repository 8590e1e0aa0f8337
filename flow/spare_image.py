# ============================================================================
# spare_image.py : layout picture with the spare groups and tie pairs marked
# ============================================================================

# Run by KLayout with the variables of layout_image.py and base_script, its
# path. The unit picture is drawn first. Each spare group (cells named
# spare_gNN_*) gets a square at the mean of its cells, and each pair of
# REVISION tie cells (u_config.u_revision.*) a ring.

import re

import pya

exec(compile(open(base_script).read(), base_script, "exec"))

groups = {}
ties = []
for name, cell, x, y, orient in components:
    w, h = sizes[cell]
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        groups.setdefault(match.group(1), []).append((x + w / 2, y + h / 2))
    elif name.startswith("u_config.u_revision."):
        ties.append((x + w / 2, y + h / 2))
if not groups:
    raise RuntimeError("no spare cell in %s" % def_file)
if len(ties) != 8:
    raise RuntimeError("%s holds %d revision tie cells, not 8" % (def_file, len(ties)))

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

square = pya.QPen(pya.QColor("#000000"))
square.setWidthF(1.2 * zoom)
painter.setPen(square)
painter.setBrush(pya.QBrush(pya.QColor("#ffe000")))
side = 5 * zoom
for members in groups.values():
    cx = sum(x for x, y in members) / len(members)
    cy = sum(y for x, y in members) / len(members)
    painter.drawRect(pya.QRectF(to_x(cx) - side / 2, to_y(cy) - side / 2, side, side))

ring = pya.QPen(pya.QColor("#d00000"))
ring.setWidthF(1.8 * zoom)
painter.setPen(ring)
painter.setBrush(pya.QBrush())
cx = sum(x for x, y in ties) / len(ties)
cy = sum(y for x, y in ties) / len(ties)
radius = 7 * zoom
painter.drawEllipse(pya.QPointF(to_x(cx), to_y(cy)), radius, radius)

# Legend rows below the base picture's
painter.setPen(square)
painter.setBrush(pya.QBrush(pya.QColor("#ffe000")))
painter.drawRect(pya.QRectF(left + swatch - side / 2, line_y - side / 2, side, side))
draw_text("spare groups (%d)" % len(groups), left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
line_y += row_step
painter.setPen(ring)
painter.setBrush(pya.QBrush())
painter.drawEllipse(pya.QPointF(left + swatch, line_y), radius * 0.6, radius * 0.6)
draw_text("REVISION tie pairs (4)", left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
painter.end()

if not image.save(image_file, "PNG"):
    raise RuntimeError("could not write %s" % image_file)
print("marked %d spare groups and %d tie cells and wrote %s" % (len(groups), len(ties), image_file))
