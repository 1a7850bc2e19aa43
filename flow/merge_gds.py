# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = os.environ.get("VT", "L").split()

# ---------------------------------------------------------------- kit files
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# ---------------------------------------------------------------- reader
# The platform's technology holds the layer map. Its LEF paths count from the
# DEF's folder, so they are given here in full, or the signal vias would be
# lost with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs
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

# ---------------------------------------------------------------- checks
used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty())
if empty:
    sys.exit(f"merge_gds: cells without a layout: {', '.join(empty)}")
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
