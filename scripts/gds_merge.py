# GDS merge

import re
import sys

import pya

lef_files = lef_files.split()
cell_gds = cell_gds.split()
empty_pattern = re.compile(allow_empty)

# Read the DEF with the technology's layer map. The .lyt names its LEF files
# relative to the DEF's folder, so they are given here with full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds_merge: read {def_file}, top cell {top.name}")

# Replace each cell's LEF view with its drawn layout
drawn = set()
for gds in cell_gds:
    cells = pya.Layout()
    cells.read(gds)
    drawn.update(cell.name for cell in cells.each_cell())
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(gds, gds_options)
    print(f"gds_merge: read {gds}")

# Every macro of the LEF files that the design places needs a drawn layout
macros = set()
for lef in lef_files:
    with open(lef) as stream:
        macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in placed & macros if name not in drawn and not empty_pattern.fullmatch(name))
if missing:
    print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)
empty = sorted(name for name in placed & macros if name not in drawn)
print(f"gds_merge: {len(placed & macros)} cells placed, {len(empty)} kept as their LEF view: {' '.join(empty)}")

# Keep the design's own hierarchy and nothing else from the cell libraries
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(gds_file)
print(f"gds_merge: wrote {gds_file}")
