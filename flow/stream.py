import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells and blocks.")
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files; the first that holds a cell gives it")
parser.add_argument("--empty", default="", help="pattern of cells that have no GDS and stay empty")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths count from the DEF's folder, and a miss only warns (and drops
# the vias for the technology LEF), so every LEF is named here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# Every cell but the top and the vias comes from a GDS. Cells drawn from
# their LEF are emptied and marked as ghosts, which a GDS read replaces.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# A cell that is already drawn (a via of the same name) is kept, provided
# the GDS draws it alike.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        own = layout.cell(cell.name)
        if own is not None and not own.is_ghost_cell() and own.bbox() != cell.bbox():
            sys.exit(f"{path} draws {cell.name} unlike the DEF")
    layout.read(path, merge)

errors = 0
allowed = re.compile(args.empty) if args.empty else None
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no GDS and stays empty")
            cell.ghost_cell = False
        else:
            print(f"error: {cell.name} is in no GDS file")
            errors += 1

# Only the top's own tree is written, not the unused cells of the libraries.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
for cell in result.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
result.write(args.out)
print(f"wrote {args.out}: {result.cells()} cells")
sys.exit(1 if errors else 0)
