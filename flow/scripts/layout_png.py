"""Renders a GDS of the block to a small PNG of the routing layers M2 to M7,
for the run records.

    python layout_png.py --gds X.gds --top lombok_trs --out X.png [--width 900]

ASAP7's GDS numbers: M2 20, M3 30, M4 40, M5 50, M6 60, M7 70. The kit's
SRAM models have no layout, so the macros show as gaps in M2 and M3.
"""
import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = [  # (layer, datatype, colour, name), drawn bottom first
    (20, 0, 0x4060C0, "M2"),
    (30, 0, 0x40A040, "M3"),
    (40, 0, 0xC08030, "M4"),
    (50, 0, 0xA040A0, "M5"),
    (60, 0, 0x30A0A0, "M6"),
    (70, 0, 0xC03030, "M7"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"layout_png: no cell {args.top} in {args.gds}")
view.select_cell(top.cell_index(), index)
view.clear_layers()
for number, datatype, colour, name in LAYERS:
    node = lay.LayerProperties()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
print(f"layout_png: {args.out}, {args.width} x {height} px")
