#!/usr/bin/env python3
# GDS merge of a routed DEF

import os
import sys

import klayout.db as db

# read arguments
if len(sys.argv) != 3:
    sys.exit("usage: def_to_gds.py DESIGN.def OUT.gds")
def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# take the layer map and reader settings from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path, because the technology's paths count
# from the DEF's folder, and vias go missing with only a warning when they
# don't resolve.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# load the cell layouts, which replace the LEF abstracts
# The SRAM macros have no layout in the kit, so they keep their LEF view
# (pins and outline) and stay black boxes.
cell_layouts = []
for flavour in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
    print(f"def_to_gds: {cells.cells()} cells from {os.path.basename(path)}")
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

# read the design
print(f"def_to_gds: reading {def_path}")
design = db.Layout()
design.dbu = technology.dbu
design.read(def_path, options)
top = design.top_cell()

# check that every placed cell has a layout, the SRAMs aside
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
if empty:
    sys.exit(f"def_to_gds: cells without layout: {', '.join(sorted(empty))}")

# write the merged GDS
design.write(gds_path)
print(f"def_to_gds: wrote {gds_path}, top cell {top.name}, {design.cells()} cells, "
      f"{top.bbox().width() * design.dbu:.3f} x {top.bbox().height() * design.dbu:.3f} um")
