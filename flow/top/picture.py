import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# PLACED LAYOUT
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + \
    os.environ["MACRO_LEFS"].split() + [os.environ["TOP_TILE_LEF"]]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
lefdef.produce_blockages = True
lefdef.blockages_suffix = ".BLK"
lefdef.special_routing_suffix = ".SPECIAL"
options.lefdef_config = lefdef
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# PICTURE LAYOUT
# One box a cell, coloured by the unit that holds it, macros drawn as outlines and the keep-out hatched.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
units = [
    ("u_in_stage/", "input stage", 0x1f77b4),
    ("u_input_bank", "input bank wrappers", 0x17becf),
    ("u_feed/", "feed", 0x2ca02c),
    ("u_sequencer/", "sequencer", 0x9467bd),
    ("u_collect/", "collection", 0xff7f0e),
    ("u_output_bank", "output bank wrappers", 0xbcbd22),
    ("u_out_stage/", "output stage", 0xd62728),
    ("u_regs/", "register file", 0x8c564b),
    ("", "buffers and taps", 0xb0b0b0),
]
layers = {label: picture.layer(1000 + index, 0) for index, (prefix, label, colour) in enumerate(units)}
macro_layer = picture.layer(1100, 0)
keepout_layer = picture.layer(1101, 0)
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    if master in ("nsq_tile", "fakeregfile_128x64"):
        canvas.shapes(macro_layer).insert(instance.bbox())
        continue
    name = instance.property("name") or ""
    label = next(label for prefix, label, colour in units if name.startswith(prefix))
    canvas.shapes(layers[label]).insert(instance.bbox())
for info in placed.layer_infos():
    if info.name.endswith(".BLK") and info.name.startswith("M7"):
        canvas.shapes(keepout_layer).insert(db.Region(top.begin_shapes_rec(placed.layer(info))))
outline = picture.layer(1102, 0)
canvas.shapes(outline).insert(top.bbox())

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [(1100 + index, colour, dither) for index, colour, dither in
          [(0, 0x404040, 1), (1, 0xe377c2, 5), (2, 0x000000, 1)]]
styles += [(1000 + index, colour, 0) for index, (prefix, label, colour) in enumerate(units)]
for number, colour, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"wrote {png_file}")
