import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# PLACED LAYOUT
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
placed = db.Layout()
placed.read(def_file, options)
tile = placed.top_cell()

# PICTURE LAYOUT
# The picture is drawn flat: one box a cell on a layer of its class, with the straps and pins of the platform's
# M5 and M6 layers and the die outline on top.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(tile.name)
classes = [
    ("logic", 1000, 0xb0b0b0),
    ("SLVT loop", 1001, 0xd62728),
    ("scan flops", 1002, 0x1f77b4),
    ("clock gates", 1003, 0x2ca02c),
]
layers = {name: picture.layer(number, 0) for name, number, colour in classes}
for instance in tile.each_inst():
    master = instance.cell.name
    if master.startswith("VIA") or master.startswith("TAPCELL"):
        continue
    if master.startswith(("SDFH", "DFF")):
        name = "scan flops"
    elif master.startswith("ICG"):
        name = "clock gates"
    elif master.endswith("_SL"):
        name = "SLVT loop"
    else:
        name = "logic"
    canvas.shapes(layers[name]).insert(instance.bbox())
for number, datatype in [(50, 0), (60, 0), (50, 251)]:
    source = placed.find_layer(number, datatype)
    if source is not None:
        target = picture.layer(number, datatype)
        canvas.shapes(target).insert(db.Region(tile.begin_shapes_rec(source)))
outline = picture.layer(235, 0)
canvas.shapes(outline).insert(tile.bbox())

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.load_layer_props(os.environ["LAYER_PROPERTIES"], 0, False)
for layer in view.each_layer():
    if layer.source.startswith("235/0"):
        layer.dither_pattern = 1
for name, number, colour in classes:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.begin_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 1400)
print(f"wrote {png_file}")
