# ============================================================================
# readback_gds.py
# Outline, pin labels and pin shapes of a level's GDS
# ============================================================================

import os
import re
import sys

import pya

level = os.environ["LEVEL"]
gds = os.environ["GDS"]
output = os.environ["LAYOUT_PINS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout's batch runner exits with 0 from sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"readback_gds: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- layer names
# The kit's LEF/DEF layer map names the outline and, for each metal, the
# datatypes of its labels and pin shapes.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    layer_map = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
names = {(int(layer), int(datatype)): name for name, layer, datatype in layer_map}

# ---------------------------------------------------------------- layout
if not os.path.isfile(gds):
    fail(f"{gds} is missing")
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds} has the top cells {', '.join(tops)}, not {level} alone")
top = layout.cell(level)

lines = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "")
    shapes = list(top.shapes(index).each())
    if name == "DIEAREA":
        if len(shapes) != 1 or not (shapes[0].is_box() or shapes[0].is_polygon()):
            fail(f"{level} has {len(shapes)} shapes on the outline layer, not one box")
        box = shapes[0].dbbox()
        lines.append(f"outline {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
    elif name.endswith(".LABEL"):
        metal = name.split(".")[0]
        for shape in shapes:
            if shape.is_text():
                point = shape.dtext.trans.disp
                lines.append(f"label {metal} {shape.text_string} {point.x:.4f} {point.y:.4f}")
    elif name.endswith(".PIN"):
        metal = name.split(".")[0]
        for shape in shapes:
            box = shape.dbbox()
            label = shape.property(1) or "-"
            lines.append(f"pin {metal} {label} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")

if not any(line.startswith("outline ") for line in lines):
    fail(f"{level} has no shape on the outline layer")

with open(output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"readback_gds: {len(lines) - 1} pin labels and shapes of {level} written to {output}")
