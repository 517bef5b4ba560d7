import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Picture of a layout from its GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--shown", default=r"\b(M[2-7]) drawing", help="layers drawn, by name in the properties")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, True)
view.max_hier()
view.load_layer_props(arguments.layers)

# Base layers would cover the core in one colour: only the routing metals
# are drawn.
colours = {"M2": 0x3060ff, "M3": 0xff4040, "M4": 0x40c040, "M5": 0xffa020, "M6": 0x20c0c0, "M7": 0xc040c0,
           "M8": 0x808080, "M9": 0xa0a0a0}
shown = re.compile(arguments.shown)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = shown.search(properties.name)
    properties.visible = bool(match)
    if match and match.group(1) in colours:
        properties.fill_color = colours[match.group(1)]
        properties.frame_color = colours[match.group(1)]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    raise SystemExit(f"{arguments.gds} has no single top cell")

box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.out, arguments.width, height)
print(f"picture {arguments.out}: {arguments.width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
