# ============================================================================
# readback_blocks.py
# Blocks merged into a level's GDS against their own GDS
# ============================================================================

import hashlib
import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

level = os.environ["LEVEL"]
gds = os.environ["GDS"]
blocks = os.environ.get("BLOCKS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
placement = os.environ["DEF"]
report = os.environ["REPORT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout's batch runner exits with 0 from sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"readback_blocks: {message}", file=sys.stderr, flush=True)
    os._exit(1)


if not blocks or len(blocks) != len(block_gds) or len(blocks) != len(block_lefs):
    fail(f"{len(blocks)} blocks, {len(block_gds)} block layouts and {len(block_lefs)} abstracts given for {level}")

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


# ---------------------------------------------------------------- placement
# The level's DEF places each block by the lower-left corner of its placed
# outline and an orientation. In the GDS the same instance is the block's
# cell under a rotation or mirror and a displacement of its origin, so the
# displacement is the DEF's corner less the lowest corner of the outline
# once turned. Both are compared in micrometres to a tenth of a nanometre.
# KLayout's codes: 0 to 3 turn by 90 degrees each, 4 to 7 mirror at the
# x axis first (m0, m45, m90, m135).
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}
CODE_NAMES = {code: name for name, code in ORIENTATIONS.items()}


def turn(code):
    return pya.DCplxTrans(1.0, 90.0 * (code % 4), code >= 4, 0.0, 0.0)


def abstract_outline(path, block):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(block)}\s*$(.*?)^\s*END\s+{re.escape(block)}\s*$",
                      text, re.S | re.M)
    if macro is None:
        fail(f"{path} has no macro {block}")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", macro.group(1), re.M)
    if size is None:
        fail(f"{path} gives {block} no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", macro.group(1), re.M)
    x, y = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return pya.DBox(x, y, x + float(size.group(1)), y + float(size.group(2)))


def def_places(path, masters):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as design:
        text = design.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if units is None or section is None:
        fail(f"{path} has no UNITS or no COMPONENTS section")
    scale = float(units.group(1))
    places = {master: [] for master in masters}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component entry '{' '.join(words)[:80]}'")
        if words[2] not in places:
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if where is None or where.group(3) not in ORIENTATIONS:
            fail(f"{path}: {words[1]} ({words[2]}) is not placed with a known orientation")
        places[words[2]].append((words[1], float(where.group(1)) / scale, float(where.group(2)) / scale,
                                 where.group(3)))
    return places


def placed_key(code, x, y):
    return (CODE_NAMES.get(code, str(code)), round(x, 4), round(y, 4))


def expected_key(outline, x, y, orientation):
    code = ORIENTATIONS[orientation]
    turned = turn(code) * outline
    return placed_key(code, x - turned.left, y - turned.bottom)


def layout_keys(layout, top, cell):
    keys = []
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        array = instance.cell_inst
        trans = instance.dcplx_trans
        if array.is_complex() and (abs(trans.mag - 1) > 1e-9 or abs(trans.angle % 90) > 1e-9):
            fail(f"an instance of {cell.name} is scaled or turned off the right angles: {trans}")
        steps = [(0, 0)]
        if array.is_regular_array():
            a, b = array.a * layout.dbu, array.b * layout.dbu
            steps = [(i * a.x + j * b.x, i * a.y + j * b.y) for i in range(array.na) for j in range(array.nb)]
        for dx, dy in steps:
            keys.append(placed_key(trans.rot(), trans.disp.x + dx, trans.disp.y + dy))
    return keys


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
place_table = []
failures = []
def_placed = def_places(placement, blocks)
for block, path, lef in zip(blocks, block_gds, block_lefs):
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

    # Each place in the GDS against the DEF's, as multisets.
    outline = abstract_outline(lef, block)
    wanted = {}
    for name, x, y, orientation in def_placed[block]:
        wanted.setdefault(expected_key(outline, x, y, orientation), []).append(name)
    found = layout_keys(layout, top, cell)
    unmatched = []
    for key in found:
        if wanted.get(key):
            wanted[key].pop()
        else:
            unmatched.append(key)
    missing = [(name, key) for key, names in wanted.items() for name in names]
    placed = len(def_placed[block])
    if not missing and not unmatched and placed == len(found):
        lines.append(f"  {block:<14} {placed} places in {os.path.basename(placement)}, each at the same "
                     f"origin and orientation in {os.path.basename(gds)}")
    else:
        failures.append(f"{len(missing)} of {placed} {block} places in {os.path.basename(placement)} "
                        f"have no instance in {os.path.basename(gds)}, which places {len(found)}")
        for name, (code, x, y) in sorted(missing):
            place_table.append(f"  {block:<14} {name} wants {code} at ({x:.4f}, {y:.4f}) um")
        for code, x, y in sorted(unmatched):
            place_table.append(f"  {block:<14} the GDS places {code} at ({x:.4f}, {y:.4f}) um, which no DEF place gives")

if table:
    lines += ["", f"  {'block':<14} {'layer':<12} {'in ' + level:>11} {'own GDS':>11}"] + table
if place_table:
    lines += ["", f"  places missing from {os.path.basename(gds)} or added to it"] + place_table
lines += [f"  FAIL {failure}" for failure in failures]

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
if failures:
    os._exit(1)
