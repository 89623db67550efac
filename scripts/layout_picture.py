# ============================================================================
# layout_picture.py : layout picture with the supply grid hidden
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF with --lef")
parser.add_argument("picture")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

# Colours of the shown layers: cell and macro outlines hollow, SRAM and
# partition blockages dim, signal metals bright. Everything else, the
# supply grid and the cells' own Metal1 among it, is hidden.
HOLLOW = 1
SOLID = 0
shown = {
    "OUTLINE": (0x6a6a6a, HOLLOW),
    "Metal4.OBS": (0x3a3a5a, SOLID),
    "Metal2": (0x3c78ff, SOLID),
    "Metal3": (0x2fc05a, SOLID),
    "Metal4": (0xffa020, SOLID),
    "Metal5": (0xff3c3c, SOLID),
}
gds_shown = {
    (189, 4): "OUTLINE",
    (8, 0): "Metal1",
    (10, 0): "Metal2",
    (30, 0): "Metal3",
    (50, 0): "Metal4",
    (67, 0): "Metal5",
}

options = db.LoadLayoutOptions()
if args.lef:
    # Special wiring on layers of its own, so that the grid can be hidden
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.special_routing_suffix = ".SPECIAL"
    options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView(True)
view.load_layout(args.layout, options, True)
view.max_hier()

# Fill cells would hide the rows' real occupancy
layout = view.cellview(0).layout()
top = layout.top_cell()
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name.startswith("sg13g2_fill"):
        instance.delete()

# Outlines go to the bottom of the stack, under the wires
position = view.begin_layers()
while not position.at_end():
    node = position.current()
    if node.source_name == "OUTLINE" or (node.source_layer, node.source_datatype) == (189, 4):
        properties = node.dup()
        view.delete_layer(position)
        view.insert_layer(view.begin_layers(), properties)
        break
    position.next()
for layer in view.each_layer():
    name = layer.source_name
    if not name:
        name = gds_shown.get((layer.source_layer, layer.source_datatype), "")
    if name in shown:
        colour, pattern = shown[name]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.visible = True
    else:
        layer.visible = False
view.zoom_fit()

box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.picture, args.width, height)
print(f"{args.picture}: {args.width} x {height} pixels")
