# GDS merge

import os
import re
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
macro_lefs = [os.path.abspath(name) for name in os.environ.get("MACRO_LEFS", "").split()]
macro_gds = [os.path.abspath(name) for name in os.environ.get("MACRO_GDS", "").split()]

# Cells that may have no layout
# The kit ships no layout for its fake SRAMs, so they stay empty cells, and
# sign-off takes them as black boxes.
allow_empty = re.compile(r"fake.*")

lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
    )
] + macro_lefs
cell_gds = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    for vt in ("R", "L", "SL")
]
for name in lef_files + cell_gds + macro_gds:
    if not os.path.isfile(name):
        sys.exit(f"error: {name} is missing")

# Check that every cell came with its abstract
# A master missing from the LEF files becomes an empty dummy, which the DEF
# then places by a wrong origin when it is flipped.
macros = set()
for name in lef_files:
    with open(name) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = set()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
missing = sorted(masters - macros)
if not masters or missing:
    sys.exit(f"error: no abstract for {', '.join(missing) or 'any component'}")

# Load the platform's layer map
# Its LEF paths count from the DEF's folder, so the LEF files are named here
# in full, or the DEF's vias and macros would be lost with only a warning.
tech = kdb.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed level
print(f"reading {def_file}")
layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Replace the cells' abstracts by their layouts
# The DEF's vias are kept, and every cell's LEF shapes are cleared before the
# kit's GDS fills the cell of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds:
    print(f"merging {name}")
    layout.read(name)

# Merge each hardened block
# Its cleared abstract is renamed so that the block's own cell comes in
# whole. Cells that the block shares with this level by name (the kit's
# cells and vias) keep this level's copy, and must have the same shapes.
skip = kdb.LoadLayoutOptions()
skip.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
errors = 0
for name in macro_gds:
    block = kdb.Layout()
    block.read(name)
    block_top = block.top_cell()
    abstract = layout.cell(block_top.name)
    if abstract is None:
        sys.exit(f"error: {block_top.name} of {name} is placed nowhere in {design}")
    for cell in block.each_cell():
        own = layout.cell(cell.name)
        if cell.cell_index() == block_top.cell_index() or own is None or allow_empty.fullmatch(cell.name):
            continue
        if own.dbbox() != cell.dbbox():
            print(f"error: {cell.name} of {name} differs from this level's cell of that name")
            errors += 1
    abstract.name = f"{block_top.name}__abstract"
    print(f"merging {name}")
    layout.read(name, skip)
    merged_block = layout.cell(block_top.name)
    for inst in list(top.each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = merged_block.cell_index()
    abstract.delete()

# Keep this level's own tree
merged = kdb.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Check that every cell has a layout
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.fullmatch(cell.name):
        print(f"{cell.name} has no layout and stays an empty cell")
    else:
        print(f"error: {cell.name} has no layout")
        errors += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} faults in the merge")

# Write the GDS without dates, so that the same layout gives the same file
save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"wrote {gds_file} with {merged.cells()} cells")
