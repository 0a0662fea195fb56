import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--copies", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# RUN-TIME COPIES
# The kit's layer map and cell layouts are copied beside the build, and only
# the copies are read.
copies = Path(args.copies)
copies.mkdir(parents=True, exist_ok=True)
tech_file = copies / Path(args.tech).name
shutil.copyfile(args.tech, tech_file)
cell_gds = []
for name in args.gds:
    copy = copies / Path(name).name
    shutil.copyfile(name, copy)
    cell_gds.append(copy)

# DEF WITH ITS LEFS
# The LEF paths are given whole, because a technology file's relative paths
# count from the DEF's folder and a miss only warns. The technology LEF goes
# first.
tech_lef = Path(args.tech_lef).resolve()
lefs = [tech_lef] + [Path(lef).resolve() for lef in args.lef if Path(lef).resolve() != tech_lef]
tech = db.Technology()
tech.load(str(tech_file))
options = tech.load_layout_options
options.lefdef_config.lef_files = [str(lef) for lef in lefs]
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# Cells other than the top and the DEF's vias are emptied, and the kit's GDS
# fills them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(str(name))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(layout.cell(args.top))

# CHECKS
# A cell left empty is an error unless its name matches the allowed pattern,
# as the kit's fake SRAMs do, which have no layout.
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

merged.write(args.out)
print(f"stream: wrote {args.out}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
