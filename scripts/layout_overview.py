# ============================================================================
# layout_overview.py : GDS picture with every level's cells and SRAMs
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

view = lay.LayoutView(True)
view.load_layout(args.gds, db.LoadLayoutOptions(), True)
layout = view.cellview(0).layout()
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"{args.gds} has no cell {args.top}")

# Fill and decap would hide the rows' real occupancy
for cell in layout.each_cell():
    for instance in list(cell.each_inst()):
        if layout.cell(instance.cell_index).name.startswith(("sg13g2_fill", "sg13g2_decap")):
            instance.delete()

# SRAM and partition outlines on layers of the picture's own, in the cell
# that places them, so that every partition copy shows its SRAMs
sram_layer = layout.layer(db.LayerInfo(1000, 0, "SRAM"))
block_layer = layout.layer(db.LayerInfo(1001, 0, "BLOCK"))
for cell in layout.each_cell():
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13"):
            cell.shapes(sram_layer).insert(instance.bbox())
        elif cell.cell_index() == top.cell_index() and layout.cell(instance.cell_index).child_instances() > 0:
            cell.shapes(block_layer).insert(instance.bbox())

# Cells by their outline and Metal1, SRAMs solid, partitions framed
HOLLOW = 1
SOLID = 0
shown = {
    (189, 4): (0x707070, HOLLOW),
    (8, 0): (0x9a9a9a, SOLID),
    (1000, 0): (0x3c64c8, SOLID),
    (1001, 0): (0xffa020, HOLLOW),
}
view.add_missing_layers()
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    if key in shown:
        colour, pattern = shown[key]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.width = 2 if key == (1001, 0) else 1
        layer.visible = True
    else:
        layer.visible = False

view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.picture, args.width, height)
print(f"{args.picture}: {args.width} x {height} pixels")
