# Stream the final DEF to GDS: the DEF's wiring and vias, with each cell's
# layout taken from the kit's GDS. Run by KLayout in batch mode:
#   klayout -zz -rd tech=LYT -rd lefs="A B" -rd in_def=IN -rd gds="X Y" -rd top=NAME -rd out=OUT -r flow/stream.py
import sys

import pya

technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config
# The technology names its LEF relative to the DEF; give the paths whole
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"stream: no cell {top} in the DEF")  # noqa: F821
    sys.exit(1)

# Cells from the DEF hold only their LEF abstract: clear them, keeping the
# via cells, and read the layouts from the kit's GDS in their place
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():  # noqa: F821
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Every cell that the top uses must have a layout
empty = []
for index in result.cell(top).each_child_cell():  # noqa: F821
    cell = result.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"stream: {len(empty)} cells have no layout, for example {empty[:5]}")
    sys.exit(1)

result.write(out)  # noqa: F821
print(f"stream: wrote {out}, {result.cells()} cells")  # noqa: F821
