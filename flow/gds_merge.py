# ============================================================================
# gds_merge.py
# Final DEF merged with the layouts of its cells
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Settings from the command line (klayout -rd NAME=VALUE)
# ----------------------------------------------------------------------------

design_name = design
lef_list = lefs.split()
gds_list = cells.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# ----------------------------------------------------------------------------
# DEF with the technology's layer map
# ----------------------------------------------------------------------------

# LEF paths are given whole, because the technology file would take them
# from the folder of the DEF and the vias would be lost without an error.
technology_file = pya.Technology()
technology_file.load(technology)
options = technology_file.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# The cells keep only their names; their layouts come from the GDS files.
# Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's GDS holds the standard cells again; its copies replace those
# already read rather than add a second set of shapes.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_list:
    layout.read(gds, cell_options)

# ----------------------------------------------------------------------------
# Top cell and its tree alone
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_pattern and empty_pattern.match(cell.name):
            print(f"gds: {cell.name} has no layout and may stay empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed in {design_name}")
        errors += 1

merged.write(out_file)
print(f"gds: {out_file}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
