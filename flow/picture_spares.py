# ============================================================================
# picture_spares.py
# Top level with its spare groups marked
# ============================================================================

import os
import re
import sys

import pya

gds = os.environ["GDS"]
placement = os.environ["DEF"]
image = os.environ["IMAGE"]
lefs = os.environ.get("LEFS", "").split()
used_path = os.environ.get("USED", "")
net_prefix = os.environ.get("NEW_NETS", "")
blocks = os.environ.get("BLOCKS", "").split()
threads = int(os.environ.get("THREADS", "4"))
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# Without a list of used spares the small picture of the routed top for the
# README is drawn, with one the larger sheet for the ECO's run record.
record = bool(used_path)

# Picture size and spacing in pixels
if record:
    WIDTH, HEIGHT = 1400, 900
    PAD = 12
    OVERVIEW_WIDTH = 880
else:
    WIDTH, HEIGHT = 960, 456
    PAD = 8
GAP = 10
LABEL = 16
LINE = 16
CHAR = 8
MARK = 7
WIRE = 2
HALO = 3

# Routing of the README picture: layer, name, colour. The supply straps on
# M8 and M9 would cover the die and are left out.
ROUTING = [
    (20, "M2", 0x9cb8d8),
    (30, "M3", 0xa8cf9a),
    (40, "M4", 0xe2c07a),
    (50, "M5", 0xd9b3c9),
    (60, "M6", 0x4f7fc4),
    (70, "M7", 0x7a4a9a),
]

# Zoom on the used spares, in microns except where noted
CLUSTER_MARGIN = 10.0
CLOSE_MARGIN = 0.6
CLOSE_ROOM = 40
CLOSE_MAX_SCALE = 200.0

ROLES = ("inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xor", "buf", "flop", "tie")
spare_name = re.compile(r"^spare_(\w+?)_(\d+)_(" + "|".join(ROLES) + r")$")


# KLayout's batch runner exits with 0 from sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"picture_spares: {message}", file=sys.stderr, flush=True)
    os._exit(1)


for path in [gds, placement, layer_properties] + lefs + ([used_path] if record else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if not lefs:
    fail("no LEF is given")


# ---------------------------------------------------------------- masters
sizes = {}
block_masters = set()
for path in lefs:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
        if size is None:
            fail(f"{path} gives {name} no SIZE")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            block_masters.add(name)


# ---------------------------------------------------------------- used spares
used = {}
if record:
    with open(used_path) as lines:
        report = lines.read().splitlines()
    if "Spares used" not in [line.strip() for line in report]:
        fail(f"{used_path} has no section 'Spares used'")
    start = [line.strip() for line in report].index("Spares used") + 1
    if start >= len(report) or not report[start].split()[:1] == ["instance"]:
        fail(f"{used_path}: the section 'Spares used' has no heading line")
    for number, line in enumerate(report[start + 1:], start + 2):
        if not line.strip():
            break
        match = spare_name.match(line.split()[0])
        if match is None:
            fail(f"{used_path}:{number}: unparsed line '{line.strip()[:80]}'")
        used[match.group(0)] = match.group(3)
    if not used:
        fail(f"{used_path} lists no used spare")


# ---------------------------------------------------------------- placement
with open(placement) as design:
    text = design.read()
top_name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
if not (top_name and units and die and section):
    fail(f"{placement} has no DESIGN, UNITS, rectangular DIEAREA or COMPONENTS section")
top_name = top_name.group(1)
scale = float(units.group(1))
die = pya.DBox(*(float(value) / scale for value in die.groups()))

placed = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
spares, groups, tiles, macros = {}, {}, [], []
for entry in section.group(1).split(";"):
    words = entry.split(None, 3)
    if not words:
        continue
    if words[0] != "-" or len(words) < 3:
        fail(f"{placement}: unparsed component entry '{' '.join(words)[:80]}'")
    name, master = words[1], words[2]
    is_spare = name.startswith("spare_")
    if not (is_spare or master in block_masters):
        continue
    where = placed.search(entry)
    if where is None:
        fail(f"{placement}: {name} ({master}) is not placed")
    if master not in sizes:
        fail(f"no LEF gives the size of {master}, the master of {name}")
    width, height = sizes[master]
    if where.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(where.group(1)) / scale, float(where.group(2)) / scale
    box = pya.DBox(x, y, x + width, y + height)
    if is_spare:
        match = spare_name.match(name)
        if match is None:
            fail(f"{placement}: spare {name} has no region, number and role in its name")
        group = f"{match.group(1)}_{match.group(2)}"
        spares[name] = (box, match.group(3), group)
        groups[group] = groups[group] + box if group in groups else box
    elif master in blocks:
        tiles.append(box)
    else:
        macros.append(box)

if not spares:
    fail(f"no component of {placement} is named spare_*")
if blocks and not tiles:
    fail(f"{placement} places no {' or '.join(blocks)}")
missing = sorted(set(used) - set(spares))
if missing:
    fail(f"{len(missing)} listed used spares are not in {placement}, such as {missing[0]}")
used_groups = sorted({spares[name][2] for name in used}, key=lambda group: (groups[group].left, -groups[group].top))


# ---------------------------------------------------------------- new nets
# Every routed segment of the new nets becomes a box in microns, with no
# width, and each via a point. A statement that is not understood stops
# the picture rather than leaving a wire out.
wires, vias, new_nets = [], [], []
if record and net_prefix:
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if nets is None:
        fail(f"{placement} has no NETS section")
    entry = re.compile(r"^\s*-\s+(" + re.escape(net_prefix) + r"\S*)\s(.*?);", re.S | re.M)
    for match in entry.finditer(nets.group(1)):
        new_nets.append(match.group(1))
        for part in re.split(r"\s\+\s*", " " + match.group(2)):
            words = part.split(None, 1)
            if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            for statement in re.split(r"\sNEW\s", part.split(None, 1)[1] if len(words) > 1 else ""):
                tokens = re.findall(r"\([^)]*\)|\S+", statement)
                if not tokens:
                    fail(f"{placement}: {match.group(1)} has an empty route statement")
                last = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token.startswith("("):
                        values = token.strip("()").split()
                        if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                            fail(f"{placement}: {match.group(1)}: unparsed point {token}")
                        point = [last[axis] if values[axis] == "*" else float(values[axis]) / scale
                                 for axis in (0, 1)]
                        if last is not None:
                            wires.append(pya.DBox(last[0], last[1], point[0], point[1]))
                        last = point
                    elif token == "RECT" and index + 1 < len(tokens) and last is not None:
                        values = tokens[index + 1].strip("()").split()
                        if len(values) != 4:
                            fail(f"{placement}: {match.group(1)}: unparsed RECT {tokens[index + 1]}")
                        dx0, dy0, dx1, dy1 = (float(value) / scale for value in values)
                        wires.append(pya.DBox(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                        index += 1
                    elif token in ("MASK", "STYLE", "TAPERRULE") and index + 1 < len(tokens):
                        index += 1
                    elif token in ("TAPER", "VIRTUAL"):
                        pass
                    elif re.fullmatch(r"[A-Za-z_][\w\[\].]*", token) and last is not None:
                        vias.append(pya.DPoint(*last))
                    else:
                        fail(f"{placement}: {match.group(1)}: unparsed route word '{token}'")
                    index += 1
    if not new_nets:
        fail(f"no net of {placement} is named {net_prefix}*")
del text


# ---------------------------------------------------------------- sheet plan
# Positions below are in pixels from the top left corner.
if record:
    overview_scale = OVERVIEW_WIDTH / die.width()
    overview_top = PAD + LABEL
else:
    overview_top = PAD + LABEL
    overview_scale = (HEIGHT - PAD - 2 * LINE - 4 - GAP - overview_top) / die.height()
    overview_scale = min(overview_scale, (WIDTH - 2 * PAD) / die.width())
overview_width = die.width() * overview_scale
overview_height = die.height() * overview_scale
overview_left = PAD if record else (WIDTH - overview_width) / 2

# The cluster panel fills the right column, and its region grows in one
# direction to take the frame's shape.
if record:
    cluster_x = PAD + OVERVIEW_WIDTH + 2 * GAP
    frame_width = WIDTH - PAD - cluster_x
    frame_height = HEIGHT - PAD - (PAD + LABEL)
    cluster = groups[used_groups[0]]
    for group in used_groups[1:]:
        cluster += groups[group]
    cluster = cluster.enlarged(CLUSTER_MARGIN)
    cluster_scale = min(frame_width / cluster.width(), frame_height / cluster.height())
    cluster = cluster.enlarged((frame_width / cluster_scale - cluster.width()) / 2,
                               (frame_height / cluster_scale - cluster.height()) / 2)

# The close-ups of the used groups are set in shelves below the overview,
# right of the legend, all at one scale, the largest that fits. Each keeps
# a fixed room in pixels above and below its group for the role labels.
if record:
    legend_width = 290
    close_x = PAD + legend_width
    close_y = overview_top + overview_height + 2 * GAP
    close_width = PAD + OVERVIEW_WIDTH - close_x
    close_height = HEIGHT - PAD - close_y

    def pack(zoom):
        places = []
        x, y, shelf = 0.0, 0.0, 0.0
        for group in used_groups:
            width = (groups[group].width() + 2 * CLOSE_MARGIN) * zoom
            height = groups[group].height() * zoom + 2 * CLOSE_ROOM + LABEL
            if x > 0 and x + width > close_width:
                x, y, shelf = 0.0, y + shelf + GAP, 0.0
            if x + width > close_width or y + height > close_height:
                return None
            places.append((x, y))
            x += width + GAP
            shelf = max(shelf, height)
        return places

    low, high = 0.0, CLOSE_MAX_SCALE
    if pack(high) is None:
        for _ in range(40):
            middle = (low + high) / 2
            low, high = (middle, high) if pack(middle) is not None else (low, middle)
        close_scale = low
    else:
        close_scale = high
    close_places = pack(close_scale) if close_scale > 1 else None
    if close_places is None:
        fail(f"{len(used_groups)} close-ups do not fit in {close_width} x {close_height} pixels")


# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} holds no cell {top_name}")

# The README picture draws each tile as its abstract, since the tile's own
# routing would hide the top's wires over it.
if not record:
    for name in blocks:
        if layout.cell(name) is None:
            fail(f"{gds} holds no cell {name}")
        layout.cell(name).clear()

sheet = layout.create_cell("spare_sheet")
layers = {}
for key, number in [("die", 1000), ("tile", 1001), ("macro", 1002), ("group", 1003), ("used_group", 1004),
                    ("group_box", 1005), ("used_box", 1006), ("spare", 1007), ("used", 1008), ("wire", 1009),
                    ("region", 1010), ("leader", 1011), ("text", 1012), ("halo", 1013)]:
    layers[key] = layout.layer(number, 0)
cell_area = layout.layer(100, 0)


def sheet_box(x, y, width, height):
    return pya.DBox(x, HEIGHT - y - height, x + width, HEIGHT - y)


def text(string, x, y):
    sheet.shapes(layers["text"]).insert(pya.DText(string, pya.DTrans(pya.DVector(x, HEIGHT - y - LINE + 3))))


def place(region, trans, cell):
    sheet.insert(pya.DCellInstArray(cell.cell_index(), trans))
    return lambda box: trans * (box & region)


def mark(key, point, size=MARK):
    half = size / 2
    sheet.shapes(layers[key]).insert(pya.DBox(point.x - half, point.y - half, point.x + half, point.y + half))


def panel(region, frame):
    clipped = layout.cell(layout.clip(top.cell_index(), region.to_itype(layout.dbu)))
    zoom = frame.width() / region.width()
    trans = pya.DCplxTrans(zoom, 0, False, frame.left - region.left * zoom, frame.bottom - region.bottom * zoom)
    to_panel = place(region, trans, clipped)
    sheet.shapes(layers["region"]).insert(frame)
    for name, (box, _, group) in spares.items():
        if box.overlaps(region):
            sheet.shapes(layers["used" if name in used else "spare"]).insert(to_panel(box))
    for group, box in groups.items():
        if box.overlaps(region):
            sheet.shapes(layers["used_box" if group in used_groups else "group_box"]).insert(to_panel(box))

    # Wires are drawn a fixed number of pixels wide, since their true width
    # is under a pixel in the cluster panel.
    for wire in wires:
        if wire.left <= region.right and wire.right >= region.left and \
           wire.bottom <= region.top and wire.top >= region.bottom:
            clipped_wire = pya.DBox(max(wire.left, region.left), max(wire.bottom, region.bottom),
                                    min(wire.right, region.right), min(wire.top, region.top))
            sheet.shapes(layers["wire"]).insert((trans * clipped_wire).enlarged(WIRE / 2))
    for via in vias:
        if region.contains(via):
            point = trans * via
            sheet.shapes(layers["wire"]).insert(pya.DBox(point.x - WIRE, point.y - WIRE,
                                                         point.x + WIRE, point.y + WIRE))
    return trans


# Whole top
overview = sheet_box(overview_left, overview_top, overview_width, overview_height)
overview_trans = pya.DCplxTrans(overview_scale, 0, False, overview.left - die.left * overview_scale,
                                overview.bottom - die.bottom * overview_scale)
to_overview = place(die, overview_trans, top)
if record:
    caption = (f"{top_name}: {len(used)} spares used in {len(used_groups)} of {len(groups)} spare groups, "
               f"{len(new_nets)} new nets")
else:
    caption = f"{top_name} routed: {len(groups)} spare groups of {len(spares)} cells over the whole die"
text(caption, overview_left, PAD)
sheet.shapes(layers["die"]).insert(to_overview(die))
for box in tiles:
    sheet.shapes(layers["tile"]).insert(to_overview(box))
for box in macros:
    sheet.shapes(layers["macro"]).insert(to_overview(box))

# Used groups are marked last so that they lie on top of their neighbours.
# Over the routed top each mark sits on a white halo.
for group, box in groups.items():
    if group not in used_groups:
        if not record:
            mark("halo", overview_trans * box.center(), MARK + 2 * HALO)
        mark("group", overview_trans * box.center())
for group in used_groups:
    mark("used_group", overview_trans * groups[group].center(), MARK + 4)

if record:
    outline = (overview_trans * cluster).enlarged(2)
    sheet.shapes(layers["region"]).insert(outline)
    sheet.shapes(layers["text"]).insert(pya.DText("A", pya.DTrans(pya.DVector(outline.left, outline.top + 2))))

# Cluster panel
if record:
    text(f"A  used spares with {CLUSTER_MARGIN:.0f} um around them, new nets routed", cluster_x, PAD)
    frame = sheet_box(cluster_x, PAD + LABEL, frame_width, frame_height)
    cluster_trans = panel(cluster, frame)
    for index, group in enumerate(used_groups):
        box = cluster_trans * groups[group]
        sheet.shapes(layers["used_box"]).insert(box.enlarged(4))
        letter = chr(ord("B") + index) if index < 25 else str(index + 2)
        label = f"{letter} {group}"
        sheet.shapes(layers["text"]).insert(
            pya.DText(label, pya.DTrans(pya.DVector(box.left - 8 - len(label) * CHAR, box.bottom - 4))))

# Close-ups
# Labels sit above the group for the upper row and below it for the lower,
# and a label that would touch its neighbour moves out to a second line.
if record:
    for index, group in enumerate(used_groups):
        x, y = close_places[index]
        box = groups[group]
        region = box.enlarged(CLOSE_MARGIN, CLOSE_ROOM / close_scale)
        letter = chr(ord("B") + index) if index < 25 else str(index + 2)
        count = sum(1 for name in used if spares[name][2] == group)
        members = sum(1 for _, _, owner in spares.values() if owner == group)
        text(f"{letter}  spare_{group}_*: {count} of {members} used", close_x + x, close_y + y)
        frame = sheet_box(close_x + x, close_y + y + LABEL, region.width() * close_scale,
                          region.height() * close_scale)
        trans = panel(region, frame)
        middle = box.center().y
        for row in (1, -1):
            cells = sorted((spares[name][0], spares[name][1]) for name in used
                           if spares[name][2] == group and (spares[name][0].center().y > middle) == (row > 0))
            ends = [-1e9, -1e9]
            for cell, role in cells:
                edge = trans * (pya.DPoint(cell.center().x, cell.top if row > 0 else cell.bottom))
                left = edge.x - len(role) * CHAR / 2
                level = 0 if left > ends[0] + CHAR else 1
                ends[level] = left + len(role) * CHAR
                reach = 8 + level * (LINE + 2)
                anchor = pya.DPoint(edge.x, edge.y + row * reach)
                sheet.shapes(layers["leader"]).insert(pya.DPath([edge, anchor], 1))
                baseline = anchor.y + 1 if row > 0 else anchor.y - LINE + 3
                sheet.shapes(layers["text"]).insert(
                    pya.DText(role, pya.DTrans(pya.DVector(left, baseline))))


# ---------------------------------------------------------------- legend
if record:
    legend_x, legend_y = PAD, close_y + LABEL
    entries = [("die", "die"), ("tile", "hrre_tile block"), ("macro", "line buffer macro"),
               ("cell", "placed cells"), ("group", "spare group"), ("used_group", "group with used spares"),
               ("spare", "free spare cell"), ("used", "used spare cell"), ("wire", "new net wire"),
               ("region", "zoom region")]
    for number, (key, label) in enumerate(entries):
        top_y = legend_y + number * (LINE + 4)
        swatch = sheet_box(legend_x, top_y + 2, 28, LINE - 4)
        sheet.shapes(cell_area if key == "cell" else layers[key]).insert(swatch)
        text(label, legend_x + 38, top_y)
    summary_y = legend_y + len(entries) * (LINE + 4) + GAP
    text(f"{len(spares)} spare cells", legend_x, summary_y)
    text(f"{len(wires)} wire segments, {len(vias)} vias", legend_x, summary_y + LINE)
    text(f"zoom A {cluster_scale:.1f}, others {close_scale:.0f} pixels/um", legend_x, summary_y + 2 * LINE)
else:
    entries = [("tile", "hrre_tile block"), ("macro", "line buffer macro"), ("cell", "placed cells"),
               ("group", "spare group (2.7 x 0.54 um, drawn larger)")]
    legend_x, legend_y = PAD, HEIGHT - PAD - 2 * LINE - 4
    for key, label in entries:
        swatch = sheet_box(legend_x, legend_y + 2, 24, LINE - 4)
        if key == "group":
            swatch = sheet_box(legend_x + 12 - MARK / 2, legend_y + LINE / 2 - MARK / 2, MARK, MARK)
        sheet.shapes(cell_area if key == "cell" else layers[key]).insert(swatch)
        text(label, legend_x + 32, legend_y)
        legend_x += 32 + len(label) * CHAR + 2 * GAP

    # routing layers, the supply straps left out
    legend_x, legend_y = PAD, HEIGHT - PAD - LINE
    text("routing", legend_x, legend_y)
    legend_x += 8 * CHAR + GAP
    for number, name, _ in ROUTING:
        sheet.shapes(layout.layer(number, 0)).insert(sheet_box(legend_x, legend_y + 2, 24, LINE - 4))
        text(name, legend_x + 32, legend_y)
        legend_x += 32 + len(name) * CHAR + 2 * GAP
    text("(M8 and M9 supply not drawn)", legend_x, legend_y)


# ---------------------------------------------------------------- view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")

# The line buffer macros have no layout of their own, and their empty cells
# would be drawn with their names across the die.
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "false")
view.set_config("text-color", "#000000")
view.set_config("drawing-workers", str(threads))
view.show_layout(layout, False)
view.active_cellview().cell = sheet
view.max_hier_levels = 16

# Only the kit's cell boundaries stay visible, lightly filled, and in the
# README picture the signal routing.
view.load_layer_props(layer_properties)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer == 100 and properties.source_datatype == 0:
        properties.frame_color = 0xb8a898
        properties.fill_color = 0xf2e8dc
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = False
    node.next()
if not record:
    for number, name, color in ROUTING:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

# KLayout's stipples: 0 solid, 1 hollow, 5 light hatch. A layer further
# down the list is drawn over those above it, so the halo comes before the
# spare group marks.
styles = {
    "die":        (0x202020, 0x202020, 1, 2, "die"),
    "tile":       (0x1b7a3a, 0x1b7a3a, 5, 2, "hrre_tile"),
    "macro":      (0xc86e00, 0xf0a030, 0, 1, "line buffer macro"),
    "halo":       (0xffffff, 0xffffff, 0, 1, "mark halo"),
    "group":      (0xa00012, 0xe0001a, 0, 1, "spare group"),
    "used_group": (0x0a2a80, 0x1f5fe0, 0, 1, "group with used spares"),
    "group_box":  (0xe0001a, 0xe0001a, 1, 2, "spare group outline"),
    "used_box":   (0x0a2a80, 0x0a2a80, 1, 2, "used group outline"),
    "spare":      (0xe0001a, 0xe0001a, 1, 1, "free spare cell"),
    "used":       (0x0a2a80, 0x6fa0ff, 0, 2, "used spare cell"),
    "wire":       (0xb000b0, 0xb000b0, 0, 1, "new net wire"),
    "region":     (0x505050, 0x505050, 1, 2, "zoom region"),
    "leader":     (0x000000, 0x000000, 0, 1, "role leader"),
    "text":       (0x000000, 0x000000, 1, 1, "labels"),
}

# Tiles are left hollow over the routing, so the top's wires over them show.
if not record:
    styles["tile"] = (0x1b7a3a, 0x1b7a3a, 1, 2, "hrre_tile")

for key, (frame, fill, stipple, width, name) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# The picture is written beside its place and moved there only once whole,
# so a failed run leaves the previous picture as it was.
root, extension = os.path.splitext(image)
partial = f"{root}.new{extension}"
if os.path.exists(partial):
    os.remove(partial)
view.zoom_box(pya.DBox(0, 0, WIDTH, HEIGHT))
view.save_image_with_options(partial, WIDTH, HEIGHT, 0, 1, 0, pya.DBox(0, 0, WIDTH, HEIGHT), False)
if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
    fail(f"{partial} was not written")
os.replace(partial, image)
print(f"picture_spares: {image}, {len(groups)} spare groups, {len(used)} used spares in "
      f"{len(used_groups)} groups", flush=True)
