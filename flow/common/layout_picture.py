import os
import sys

import klayout.lay as lay

gds_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ROUTED LAYOUT
# The GDS is drawn with the platform's layer colours, all layers and the full hierarchy shown.
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
view.max_hier()

# Only the routing metals are shown, solid, so that the wiring of each layer can be told apart.
colours = {20: 0x4a90d9, 30: 0xd94a4a, 40: 0x3fa34d, 50: 0xe0a020, 60: 0x8a4ad9, 70: 0x20b0b0}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    number = node.source_layer
    node.visible = number in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[number]
        node.frame_color = colours[number]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell = view.active_cellview().layout().top_cell()
height = int(width * cell.dbbox().height() / cell.dbbox().width())
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")
