# ============================================================================
# readback_blocks.py
# Blocks merged into a level's GDS against their own GDS
# ============================================================================

import hashlib
import os
import re
import sys

import pya

level = os.environ["LEVEL"]
gds = os.environ["GDS"]
blocks = os.environ.get("BLOCKS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
report = os.environ["REPORT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout's batch runner exits with 0 from sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"readback_blocks: {message}", file=sys.stderr, flush=True)
    os._exit(1)


if not blocks or len(blocks) != len(block_gds):
    fail(f"{len(blocks)} blocks and {len(block_gds)} block layouts given for {level}")

with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    layer_map = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
names = {(int(layer), int(datatype)): name for name, layer, datatype in layer_map}


# ---------------------------------------------------------------- digests
# Each cell gets, on every layer, the count of its shapes once flattened and
# a digest of its own shapes and of its instances, these named by the
# digest of the cell they place. Cell names and the order of the records
# in the file do not count, so a block's cell reads the same in its own
# GDS and in the level's.
def layer_digests(layout, cell):
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    memo = {}

    def digest(cell):
        if cell.cell_index() in memo:
            return memo[cell.cell_index()]
        places = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            trans = array.cplx_trans if array.is_complex() else array.trans
            count, step = 1, ""
            if array.is_regular_array():
                count = array.na * array.nb
                step = f" {array.a} {array.b} {array.na} {array.nb}"
            places.append((digest(instance.cell), f"{trans}{step}", count))
        result = {}
        for index, key in layers.items():
            items = [f"text {shape.text}" if shape.is_text() else str(shape.polygon)
                     for shape in cell.shapes(index).each() if not (shape.is_edge() or shape.is_point())]
            count = len(items)
            for child, trans, places_count in places:
                if key in child:
                    items.append(f"cell {child[key][1]} {trans}")
                    count += child[key][0] * places_count
            if count:
                items.sort()
                result[key] = (count, hashlib.md5("\n".join(items).encode()).hexdigest())
        memo[cell.cell_index()] = result
        return result

    return digest(cell)


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# ---------------------------------------------------------------- level
if not os.path.isfile(gds):
    fail(f"{gds} is missing")
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds} has the top cells {', '.join(tops)}, not {level} alone")
top = layout.cell(level)

# ---------------------------------------------------------------- each block
lines = [f"{level} blocks in {os.path.basename(gds)} against their own layouts"]
table = []
failures = []
for block, path in zip(blocks, block_gds):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    cell = layout.cell(block)
    if cell is None:
        fail(f"{gds} holds no cell {block}")
    places = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    merged = layer_digests(layout, cell)

    own = pya.Layout()
    own.read(path)
    own_tops = [top_cell.name for top_cell in own.top_cells()]
    if own_tops != [block]:
        fail(f"{path} has the top cells {', '.join(own_tops)}, not {block} alone")
    if abs(own.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {own.dbu} um, {gds} one of {layout.dbu} um")
    reference = layer_digests(own, own.cell(block))

    keys = sorted(set(merged) | set(reference))
    differ = [key for key in keys if merged.get(key) != reference.get(key)]
    shapes = sum(count for count, _ in merged.values())
    summary = f"  {block:<14} {places} places, {len(keys)} layers, {shapes} shapes,"
    if not places:
        failures.append(f"{level} places no {block}")
    if differ:
        lines.append(f"{summary} differs from {os.path.basename(path)} on {len(differ)} layers")
        failures.append(f"the {block} cell in {os.path.basename(gds)} is not the layout of {path}")
        for key in differ:
            counts = [digests[key][0] if key in digests else 0 for digests in (merged, reference)]
            table.append(f"  {block:<14} {layer_name(key):<12} {counts[0]:>11} {counts[1]:>11}   "
                         + ("same count, other shapes" if counts[0] == counts[1] else "other count"))
    else:
        lines.append(f"{summary} the same on every layer as {os.path.basename(path)}")

if table:
    lines += ["", f"  {'block':<14} {'layer':<12} {'in ' + level:>11} {'own GDS':>11}"] + table
lines += [f"  FAIL {failure}" for failure in failures]

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
if failures:
    os._exit(1)
