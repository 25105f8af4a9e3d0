# Stream a routed level to GDS
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# Name the LEFs by full path, since the platform's .lyt gives them relative to the DEF's folder.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
# Draw every LEF macro from its LEF. The SRAMs' and the lane's LEFs name a FOREIGN cell, for which the default
# mode makes an empty cell and waits for a layout that the SRAMs don't have.
options.lefdef_config.macro_resolution_mode = 1

# read the routed DEF
print(f"stream: reading {def_file}", flush=True)
routed = pya.Layout()
routed.read(def_file, options)
top = routed.cell(design)

# Empty the cells that the DEF made from LEF, keeping its vias and the SRAMs, which have no layout
# and stay as their LEF's pins and obstructions.
abstracts = abstract_cells.split()
for cell in routed.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name not in abstracts:
        cell.clear()

# Read the hardened blocks' layouts, then the cell libraries over the copies of cells that came with them.
for gds in block_gds_files.split():
    print(f"stream: reading {gds}", flush=True)
    routed.read(gds)
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    print(f"stream: reading {gds}", flush=True)
    routed.read(gds, library_options)

# Copy the design's tree alone into the output.
final = pya.Layout()
final.dbu = routed.dbu
final.create_cell(design).copy_tree(top)

# Stop on a cell without a layout or an orphan cell.
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"stream: error: cell {cell.name} has no layout", flush=True)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}", flush=True)
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)
print(f"stream: wrote {out_file} with {final.cells()} cells", flush=True)
