# ============================================================================
# layout_image.py : picture of the routed layout for the README
# ============================================================================

# Run by KLayout with -rd def_file, lyt_file, lef_files, image_file and
# width. The picture shows the signal wiring over the SRAMs' outlines,
# without the supply grid and the cells' own layers.

import pya

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = True
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()

# Routing on M5 to M7 and the SRAMs' obstructions on M4
shown = {(50, 0), (60, 0), (70, 0)}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.startswith("M4") and "OBS" in info.name:
        shown.add((info.layer, info.datatype))

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(width)
view.save_image(image_file, size, int(size * 0.84))
