# Fetlar-QFP GDS stream

import os
import sys

import pya

kit = os.environ["KIT"]
run_dir = os.environ["RUN_DIR"]
top = os.environ["TOP"]
lefs = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
in_def = os.path.join(run_dir, "final", "final.def")
out_gds = os.path.join(run_dir, "final", "final.gds")

# Read the DEF through the kit's layer map
# The LEF files are given by absolute path, because the technology file names its own LEF
# relative to a folder that is not ours, and a via left unresolved would be dropped with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
layout = pya.Layout()
layout.read(in_def, options)
print(f"stream: read {in_def} with {len(lefs)} LEF files")

# Empty every cell but the top and the vias
# The cells' own layout comes from the kit's GDS below, so each stays an instance.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check for cells without layout
# The SRAMs are kit abstracts with no GDS, and stay empty black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR cell {cell.name} is not placed")
        errors += 1

result.write(out_gds)
print(f"stream: wrote {out_gds}, {errors} errors")
sys.exit(1 if errors else 0)
