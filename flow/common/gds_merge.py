# GDS merge of the final DEF with the cell layouts

import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
design = os.environ["MERGE_TOP"]
lef_files = os.environ["MERGE_LEFS"].split()
cell_gds_files = os.environ["MERGE_CELL_GDS"].split()
allowed_empty = re.compile(os.environ["MERGE_ALLOW_EMPTY"])

# Read the DEF with the platform's layer map
# The LEFs are named with full paths, since the technology file counts them from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Empty the cells that the LEFs gave, but keep the vias
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from their own layouts
for path in cell_gds_files:
    layout.read(path)
    print(f"gds: read {path}")

# Fill the hardened blocks from their own GDS, whose standard cells replace the same cells
block_gds = os.environ.get("MERGE_BLOCK_GDS", "")
if block_gds:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in block_gds.split():
        layout.read(path, block_options)
        print(f"gds: read {path}")

# Copy the design's own tree, which leaves the unused library cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without a layout, except the SRAM stubs
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an abstract")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# Write without time stamps, so that equal inputs give equal bytes and later stages rerun only
# when the layout itself changed
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, {merged.cells()} cells")
