# ============================================================================
# eco_image.py : layout picture with the ECO's cells marked
# ============================================================================

# Run by KLayout with the variables of layout_image.py and base_script, its
# path, and mark_pattern, a regular expression on instance names. The unit
# picture is drawn first, then every matching cell gets a ring.

import re

import pya

exec(compile(open(base_script).read(), base_script, "exec"))

marked = [(name, cell, x, y, orient) for name, cell, x, y, orient in components
          if re.match(mark_pattern, name)]
if not marked:
    raise RuntimeError("no instance of %s matches %s" % (def_file, mark_pattern))

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
ring = pya.QPen(pya.QColor("#d00000"))
ring.setWidthF(1.6 * zoom)
painter.setPen(ring)
painter.setBrush(pya.QBrush())
radius = 5 * zoom
for name, cell, x, y, orient in marked:
    w, h = sizes[cell]
    centre = pya.QPointF(to_x(x + w / 2), to_y(y + h / 2))
    painter.drawEllipse(centre, radius, radius)

painter.drawEllipse(pya.QPointF(left + swatch, line_y), radius * 0.8, radius * 0.8)
draw_text("ECO cells (%d)" % len(marked), left + 2 * swatch + 5 * zoom, line_y, 7 * zoom, "#222222")
painter.end()

if not image.save(image_file, "PNG"):
    raise RuntimeError("could not write %s" % image_file)
print("marked %d cells and wrote %s" % (len(marked), image_file))
