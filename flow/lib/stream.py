# ----------------------------------------------------------------------------
# stream.py
# GDS of a routed DEF with the cell layouts merged
# ----------------------------------------------------------------------------

import os

import pya

# Variables given on the command line (klayout -rd NAME=VALUE)
tech_file = os.path.abspath(tech)
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in cells.split()]

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF and map paths are made absolute, because the reader takes relative
# ones from the DEF's folder and would lose every via without an error.
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top = layout.top_cell()

# Cells from the DEF are empty until their layouts are read. A cell that a
# later file holds again (a standard cell inside a hardened block) keeps the
# first layout read.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds_files:
    layout.read(name, merge)

placed = {instance.cell.name for instance in top.each_inst()}
missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() or (cell.name in placed and cell.is_empty())]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {missing[0]}")
# The libraries' unused cells are dropped
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(os.path.abspath(output))
print(f"wrote {output}: top cell {top.name}, {layout.cells()} cells")
