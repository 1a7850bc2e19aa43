# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya

level = os.environ.get("MODULE") or os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# The flavours of the flow, and RVT for the buffers of the macros' clock branch
vts = list(dict.fromkeys(os.environ.get("VT", "L").split() + ["R"]))
blocks = os.environ.get("BOXES", "").split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "$^")

# KLayout's batch mode exits with 0 from sys.exit, whatever its argument, so
# a failure ends the process by hand.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


# ---------------------------------------------------------------- kit files
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
macro_lef = os.path.join(platform, "lef", "fakeregfile_128x64.lef")

# ---------------------------------------------------------------- block files
# A hardened block brings the abstract and the GDS of its own final stage.
# BLOCK_DIRS names the build folder of each block's level.
block_dir = os.path.dirname(os.path.abspath(build))
# The reader takes a relative LEF path from the DEF's folder and drops a
# file it can't find without an error, so every path is made absolute.
block_dirs = [os.path.abspath(folder) for folder in os.environ.get("BLOCK_DIRS", "").split()] \
    or [os.path.join(block_dir, name) for name in blocks]
block_lefs = [os.path.join(folder, "views", f"{name}.lef") for name, folder in zip(blocks, block_dirs)]
block_gds = {name: os.path.join(folder, "final.gds") for name, folder in zip(blocks, block_dirs)}
for path in block_lefs + list(block_gds.values()):
    if not os.path.isfile(path):
        print(f"merge_gds: {path} is missing", file=sys.stderr, flush=True)
        os._exit(1)

# ---------------------------------------------------------------- reader
# The platform's technology holds the layer map. Its LEF paths count from the
# DEF's folder, so they are given here in full, or the signal vias would be
# lost with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + [macro_lef] + block_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(level)

# ---------------------------------------------------------------- cell layouts
# The DEF reader draws each cell from its LEF abstract. Those abstracts are
# emptied and the kit's layouts read into the same cells, which stay
# instances under the top cell.
kit_cells = set()
for path in cell_gds:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()

for path in cell_gds:
    layout.read(path)

# ---------------------------------------------------------------- block layouts
# Each block's abstract cell is taken out and its instances are placed again
# on the block's own layout. The block's kit cells and vias are those
# already read, so cells of the same name are not read twice. A via of the
# same name must have the same outline, or the merge stops.
for name, path in block_gds.items():
    abstract = layout.cell(name)
    places = [instance.dcplx_trans for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]
    layout.delete_cell(abstract.cell_index())

    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        fail(f"merge_gds: {path} has a database unit of {block.dbu} um, {level} one of {layout.dbu} um")
    for cell in block.each_cell():
        known = layout.cell(cell.name)
        if known and cell.name not in kit_cells and known.dbbox() != cell.dbbox():
            fail(f"merge_gds: {name} and {level} both hold a different cell {cell.name}")

    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, block_options)
    index = layout.cell(name).cell_index()
    for place in places:
        top.insert(pya.DCellInstArray(index, place))
    print(f"merge_gds: {name} placed {len(places)} times from {path}")

# ---------------------------------------------------------------- checks
# Macros of the kit that have no layout, such as the register files, stay
# empty cells and are matched by GDS_ALLOW_EMPTY.
used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if allow_empty.fullmatch(cell.name):
        cell.clear()
empty = sorted(cell.name for cell in used if cell.is_empty() and not allow_empty.fullmatch(cell.name))
if empty:
    fail(f"merge_gds: cells without a layout: {', '.join(empty)}")
missing = sorted(cell.name for cell in used if cell.name not in kit_cells and not cell.name.startswith("VIA"))

# ---------------------------------------------------------------- stream
# Only the top cell's tree is written, without the kit's unused cells. The
# file carries no time stamps, so the same layout gives the same bytes.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(os.path.join(build, "final.gds"), save)

print(f"merge_gds: {level} with {len(used)} cells, {len(kit_cells & {cell.name for cell in used})} from the kit")
if missing:
    print(f"merge_gds: cells from the DEF alone: {', '.join(missing)}")
