# ============================================================================
# picture_windows.py
# ECO top with its fill windows, whole and zoomed
# ============================================================================

import os
import re
import sys

import pya

gds = os.environ["GDS"]
placement = os.environ["DEF"]
windows_path = os.environ["WINDOWS"]
image = os.environ["IMAGE"]
lefs = os.environ.get("LEFS", "").split()
new_lists = os.environ.get("NEW_CELLS", "").split()
fill_prefix = os.environ.get("NEW_FILL", "")
blocks = os.environ.get("BLOCKS", "").split()
threads = int(os.environ.get("THREADS", "4"))
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# Picture size and spacing in pixels
WIDTH, HEIGHT = 1400, 900
PAD = 12
GAP = 10
LABEL = 16
OVERVIEW_WIDTH = 880
LINE = 16

# Windows closer than this many microns share a zoom panel, drawn with this
# margin and at least this size.
CLUSTER_GAP = 10.0
ZOOM_MARGIN = 1.5
ZOOM_MIN = 4.0
ZOOM_MAX_SCALE = 40.0


# KLayout's batch runner exits with 0 from sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"picture_windows: {message}", file=sys.stderr, flush=True)
    os._exit(1)


for path in [gds, placement, windows_path, layer_properties] + lefs + new_lists:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if not lefs:
    fail("no LEF is given")


# ---------------------------------------------------------------- windows
windows = []
with open(windows_path) as lines:
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in line.split())
        except ValueError:
            fail(f"{windows_path}:{number}: unparsed line '{line.strip()[:80]}'")
        if x1 <= x0 or y1 <= y0:
            fail(f"{windows_path}:{number}: window {line.strip()} has no area")
        windows.append(pya.DBox(x0, y0, x1, y1))
if not windows:
    fail(f"{windows_path} holds no window")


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


# ---------------------------------------------------------------- placement
new_names = set()
for path in new_lists:
    with open(path) as names:
        new_names.update(line.strip() for line in names if line.strip())
if not new_names and not fill_prefix:
    fail("neither a list of new cells nor a prefix of new fill is given")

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
new_cells, new_fill, tiles, macros = [], [], [], []
found = set()
for entry in section.group(1).split(";"):
    words = entry.split(None, 3)
    if not words:
        continue
    if words[0] != "-" or len(words) < 3:
        fail(f"{placement}: unparsed component entry '{' '.join(words)[:80]}'")
    name, master = words[1], words[2]
    is_new = name in new_names
    is_fill = bool(fill_prefix) and name.startswith(fill_prefix)
    if not (is_new or is_fill or master in block_masters):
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
    if is_new:
        new_cells.append(box)
        found.add(name)
    elif is_fill:
        new_fill.append(box)
    elif master in blocks:
        tiles.append(box)
    else:
        macros.append(box)
del text

missing = sorted(new_names - found)
if missing:
    fail(f"{len(missing)} listed new cells are not in {placement}, such as {missing[0]}")
if fill_prefix and not new_fill:
    fail(f"no component of {placement} is named {fill_prefix}*")
if blocks and not tiles:
    fail(f"{placement} places no {' or '.join(blocks)}")


# ---------------------------------------------------------------- zoom regions
# Windows are joined into clusters, each a zoom panel, and the panels are
# lettered from left to right.
clusters = [[window, 1] for window in windows]
joined = True
while joined:
    joined = False
    for first in range(len(clusters)):
        for second in range(first + 1, len(clusters)):
            if clusters[first][0].enlarged(CLUSTER_GAP / 2).overlaps(clusters[second][0].enlarged(CLUSTER_GAP / 2)):
                clusters[first][0] += clusters[second][0]
                clusters[first][1] += clusters[second][1]
                del clusters[second]
                joined = True
                break
        if joined:
            break

regions = []
for box, count in sorted(clusters, key=lambda cluster: cluster[0].left):
    box = box.enlarged(ZOOM_MARGIN)
    grow_x = max(0.0, ZOOM_MIN - box.width()) / 2
    grow_y = max(0.0, ZOOM_MIN - box.height()) / 2
    regions.append((box.enlarged(grow_x, grow_y), count))
letters = [chr(ord("A") + index) if index < 26 else str(index + 1) for index in range(len(regions))]


# ---------------------------------------------------------------- sheet plan
# Positions below are in pixels from the top left corner. The largest panel
# takes the left of the zoom area and the others are set in shelves to its
# right, all at one scale, the largest that fits.
overview_scale = OVERVIEW_WIDTH / die.width()
overview_height = die.height() * overview_scale
zoom_top = PAD + LABEL + overview_height + 2 * GAP
zoom_width = WIDTH - 2 * PAD
zoom_height = HEIGHT - zoom_top - PAD


def pack(zoom):
    sizes = [(box.width() * zoom, box.height() * zoom + LABEL) for box, _ in regions]
    largest = max(range(len(regions)), key=lambda index: sizes[index][0] * sizes[index][1])
    if sizes[largest][0] > zoom_width or sizes[largest][1] > zoom_height:
        return None
    places = {largest: (0.0, 0.0)}
    right = sizes[largest][0] + GAP
    x, y, shelf = right, 0.0, 0.0
    for index in sorted(set(range(len(regions))) - {largest}, key=lambda index: -sizes[index][1]):
        width, height = sizes[index]
        if x + width > zoom_width:
            y += shelf + GAP
            x, shelf = (right if y < sizes[largest][1] else 0.0), 0.0
        if x + width > zoom_width or y + height > zoom_height:
            return None
        places[index] = (x, y)
        x += width + GAP
        shelf = max(shelf, height)
    return places


low, high = 0.0, ZOOM_MAX_SCALE
if pack(high) is None:
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if pack(middle) is not None else (low, middle)
    zoom_scale = low
else:
    zoom_scale = high
panel_places = pack(zoom_scale) if zoom_scale > 0 else None
if panel_places is None:
    fail(f"{len(regions)} zoom panels do not fit in {WIDTH} x {HEIGHT} pixels")


# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} holds no cell {top_name}")

sheet = layout.create_cell("window_sheet")
layers = {}
for key, number in [("die", 1000), ("tile", 1001), ("macro", 1002), ("new", 1003), ("fill", 1004),
                    ("mark", 1005), ("window", 1006), ("region", 1007), ("text", 1008)]:
    layers[key] = layout.layer(number, 0)
cell_area = layout.layer(100, 0)


def sheet_box(x, y, width, height):
    return pya.DBox(x, HEIGHT - y - height, x + width, HEIGHT - y)


def text(string, x, y):
    sheet.shapes(layers["text"]).insert(pya.DText(string, pya.DTrans(pya.DVector(x, HEIGHT - y - LINE + 3))))


def place(region, trans, cell):
    sheet.insert(pya.DCellInstArray(cell.cell_index(), trans))
    return lambda box: trans * (box & region)


# Whole top
overview = sheet_box(PAD, PAD + LABEL, die.width() * overview_scale, overview_height)
overview_trans = pya.DCplxTrans(overview_scale, 0, False, overview.left - die.left * overview_scale,
                                overview.bottom - die.bottom * overview_scale)
to_overview = place(die, overview_trans, top)
text(f"{top_name}: {len(windows)} fill-only windows over the whole die", PAD, PAD)
sheet.shapes(layers["die"]).insert(to_overview(die))
for box in tiles:
    sheet.shapes(layers["tile"]).insert(to_overview(box))
for box in macros:
    sheet.shapes(layers["macro"]).insert(to_overview(box))

# Each window is widened by half a pixel on every side to stay visible.
for window in windows:
    sheet.shapes(layers["mark"]).insert(to_overview(window).enlarged(0.5))
for (region, _), letter in zip(regions, letters):
    box = to_overview(region).enlarged(2)
    sheet.shapes(layers["region"]).insert(box)
    sheet.shapes(layers["text"]).insert(pya.DText(letter, pya.DTrans(pya.DVector(box.left, box.top + 2))))

# Zoom panels
for index, (region, count) in enumerate(regions):
    x, y = panel_places[index]
    frame = sheet_box(PAD + x, zoom_top + y + LABEL, region.width() * zoom_scale, region.height() * zoom_scale)
    text(letters[index], PAD + x, zoom_top + y)
    clipped = layout.cell(layout.clip(top.cell_index(), region.to_itype(layout.dbu)))
    trans = pya.DCplxTrans(zoom_scale, 0, False, frame.left - region.left * zoom_scale,
                           frame.bottom - region.bottom * zoom_scale)
    to_panel = place(region, trans, clipped)
    sheet.shapes(layers["region"]).insert(frame)
    for window in windows:
        if window.overlaps(region):
            sheet.shapes(layers["window"]).insert(to_panel(window))
    for key, boxes in (("tile", tiles), ("macro", macros), ("new", new_cells), ("fill", new_fill)):
        for box in boxes:
            if box.overlaps(region):
                sheet.shapes(layers[key]).insert(to_panel(box))

# Legend and panel list
legend_x = PAD + OVERVIEW_WIDTH + 3 * GAP
legend_y = PAD + LABEL
entries = [("die", "die"), ("tile", "hrre_tile block"), ("macro", "line buffer macro"),
           ("cell", "placed cells"), ("mark", "window, whole die"), ("window", "window, zoom"),
           ("new", "new logic cell"), ("fill", "new fill cell"), ("region", "zoom region")]
for number, (key, label) in enumerate(entries):
    top_y = legend_y + number * (LINE + 4)
    swatch = sheet_box(legend_x, top_y + 2, 28, LINE - 4)
    sheet.shapes(cell_area if key == "cell" else layers[key]).insert(swatch)
    text(label, legend_x + 38, top_y)
summary_y = legend_y + len(entries) * (LINE + 4) + GAP
text(f"{len(new_cells)} new logic cells", legend_x, summary_y)
text(f"{len(new_fill)} new fill cells", legend_x, summary_y + LINE)
text(f"zoom {zoom_scale:.1f} pixels/um", legend_x, summary_y + 2 * LINE)

list_x = legend_x + 220
text("panel x um  y um  windows", list_x, legend_y)
for index, ((region, count), letter) in enumerate(zip(regions, letters)):
    text(f"{letter:<4}{region.center().x:6.1f}{region.center().y:6.1f}{count:6d}", list_x, legend_y + (index + 1.5) * LINE)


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

# The kit's own layer properties name and colour the layout's layers.
# Only the cell boundaries stay visible, filled and with a darker frame
# than the kit's so the cells stand apart in the zoom panels.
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

# KLayout's stipples: 0 solid, 1 hollow, 5 light hatch
styles = {
    "die":    (0x202020, 0x202020, 1, 2, "die"),
    "tile":   (0x1b7a3a, 0x1b7a3a, 5, 2, "hrre_tile"),
    "macro":  (0xc86e00, 0xf0a030, 0, 1, "line buffer macro"),
    "new":    (0x0b3d91, 0x2a72e0, 0, 1, "new logic cell"),
    "fill":   (0x4f8fd0, 0xa8d0ff, 0, 1, "new fill"),
    "mark":   (0xe0001a, 0xe0001a, 0, 1, "window mark"),
    "window": (0xe0001a, 0xe0001a, 1, 2, "window"),
    "region": (0xb000b0, 0xb000b0, 1, 2, "zoom region"),
    "text":   (0x000000, 0x000000, 1, 1, "labels"),
}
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
print(f"picture_windows: {image}, {len(windows)} windows in {len(regions)} zoom panels at "
      f"{zoom_scale:.1f} pixels a micron", flush=True)
