#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts in place of their LEF views."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
parser.add_argument("--allow-empty", default="", help="names of cells that may have no layout (glob)")
parser.add_argument("--output", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config

# Every path is given absolute. The technology file's own LEF paths count from
# the DEF's folder, and a DEF streamed from elsewhere loses its vias with only a
# warning.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cells placed in the DEF must come with their drawn layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if args.allow_empty and fnmatch.fnmatch(cell.name, args.allow_empty):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# Pin shapes as drawn metal
# The reader puts the design's pins on the pin layers alone (M4.PIN and so on),
# which the DRC deck does not read, so a pin stub that no wire covers would be
# missing from the metal. Each pin shape is copied to the drawn layer of its
# metal.
by_name = {layout.get_info(index).name: index for index in layout.layer_indexes()}
copied = 0
for name, index in list(by_name.items()):
    if not name.endswith(".PIN"):
        continue
    metal = name.removesuffix(".PIN")
    if metal not in by_name:
        info = layout.get_info(index)
        by_name[metal] = layout.layer(db.LayerInfo(info.layer, 0, metal))
    drawn = top.shapes(by_name[metal])
    for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        drawn.insert(shape)
        copied += 1

# No time stamps, so that the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.output, save_options)
print(f"gds_merge: {args.output}, top cell {top.name}, {layout.cells()} cells, {copied} pin shapes drawn")
