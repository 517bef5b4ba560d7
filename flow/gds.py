import argparse
import glob
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="psrx")
parser.add_argument("--macros", default="", help="macro masters, whose LEF stands in for a layout")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]

# LAYER MAP AND VIEWS
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in args.macros.split()]

# The cells take their drawn layout from the kit. The SRAM models ship no
# layout, so their LEF pins stand in and the checks treat them as boxes.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 0

# MERGE
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top.name != args.top:
    raise SystemExit(f"gds: the DEF's top cell is {top.name}, not {args.top}")

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in args.macros.split()]
if empty:
    raise SystemExit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds: wrote {args.out} with {layout.cells()} cells")
