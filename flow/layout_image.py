# ============================================================================
# layout_image.py : picture of the routed layout for the README
# ============================================================================

# Run by KLayout with -rd def_file, lyt_file, lef_files, image_file and
# width. The picture shows the SRAMs as filled boxes over the signal wiring
# on M2 to M7, without the supply grid and the cells' own layers.

import pya

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# SRAM outlines on a layer of their own, from the sizes in their LEF
sizes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro and macro.startswith("fakeram7"):
            sizes[macro] = (float(words[1]), float(words[3]))

macro_layer = layout.layer(pya.LayerInfo(1000, 0, "SRAM"))
for instance in top.each_inst():
    size = sizes.get(instance.cell.name)
    if size:
        outline = pya.DBox(0, 0, size[0], size[1]).transformed(instance.dcplx_trans)
        top.shapes(macro_layer).insert(outline)

die_layer = layout.layer(pya.LayerInfo(1001, 0, "DIE"))
top.shapes(die_layer).insert(top.bbox())

# Layer colours, the end of the list drawn uppermost
colours = [
    ((1001, 0), 0xf4f4f4, 0),
    ((20, 0), 0x9bb7d4, 0),
    ((30, 0), 0xc7a6d9, 0),
    ((40, 0), 0x8fcf9f, 0),
    ((50, 0), 0xe3b77a, 0),
    ((60, 0), 0xd98c8c, 0),
    ((70, 0), 0x8ccfd9, 0),
    ((1000, 0), 0x3a4a6b, 0),
]

view.clear_layers()
for (number, datatype), colour, dither in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (number, datatype, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(width)
view.save_image(image_file, size, int(size * 177.12 / 212.544))
