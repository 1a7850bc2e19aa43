#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import itertools
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- targets
TILE_ASPECT       = (1.8, 2.2)
TILE_UTILIZATION  = (0.65, 0.75)
TOP_ASPECT        = (2.3, 2.7)
CHANNEL_MAX_UM    = 12.0
TILE_MASTER       = "hrre_tile"
TILE_CHANNEL_KEY  = "tile_channels"
ROUNDING_UM       = 1e-6
SLVT_SHARE_MAX    = 0.25
CHAIN_SPREAD_MAX  = 0.10
TILE_CHAINS       = 2
TOP_OWN_CHAINS    = 4
TOP_CHAINS        = 28
TILE_LAYER        = "M5"
TOP_LAYER         = "M7"
LO_NORTH_IN_R0    = True

TILE_SIDES = [
    (r"lb_|term_", "E"),
    (r"cov_|cfg_|rst_n$|clk$", "S"),
    (r"scan_", "N"),
]
TOP_SIDES = [
    (r"in_", "W"),
    (r"out_", "E"),
    (r"scan_", "N"),
    (r"rst_n$|clk$", "S"),
]
TILE_ORIENT = {0: "N", 1: "N", 2: "N", 3: "FN", 4: "FN", 5: "FN",
               6: "FS", 7: "FS", 8: "FS", 9: "S", 10: "S", 11: "S"}

FLOP     = re.compile(r"^(SDF|DFF|SDFH|SDFL)")
PASS_PIN = {"A": "Y", "SI": "QN", "D": "QN"}
BUFFER   = re.compile(r"^(BUF|HB|INV)")


# ---------------------------------------------------------------- def reading
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][unescape(name)] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        shape = re.search(r"LAYER\s+\S+\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", entry)
        orient = re.search(r"(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(match[1])] = {
            "layer": layer[1] if layer else None,
            "xy": (int(place[1]), int(place[2])) if place else None,
            "use": use[1] if use else "SIGNAL",
            "shape": " ".join(shape[1].split()) if shape else None,
            "orient": orient[1] if orient else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section[1].split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            design["nets"][unescape(match[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    design["rows"] = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lef_blocks(paths):
    blocks = set()
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(path).read(), re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
    return blocks


def read_pending(path):
    rows = {}
    for line in open(path).read().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, text = line.partition(" ")
            rows[key] = text.strip()
    return rows


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.failures = []
        self.listed = []

    def item(self, ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def open(self, text):
        print("open " + text)
        self.listed.append(text)


def side_of(xy, die):
    x, y = xy
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_sides(report, design, rules):
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["xy"] is None:
            continue
        for pattern, side in rules:
            if re.match(pattern, name):
                if side_of(pin["xy"], design["die"]) != side:
                    wrong.append(name)
                break
        else:
            wrong.append(name + " (no rule)")
    report.item(not wrong, f"pin sides: {len(wrong)} pins off their edge {wrong[:5]}")


def box(design, name, sizes):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x / units, y / units, x / units + width, y / units + height)


def check_vt(report, design):
    cells = [master for master, *_ in design["components"].values() if "_ASAP7_75t_" in master]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    report.item(share <= SLVT_SHARE_MAX, f"SLVT share {share:.3f} of {len(cells)} cells (limit {SLVT_SHARE_MAX})")


def pin_index(design):
    index = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            index[(inst, pin)].append(net)
    return index


def next_links(design, index, net, stop_ports, through_blocks, depth=64):
    """Chain pins reached from a net through buffers and inverters: flop SI pins, scan outputs, block scan inputs."""
    found, frontier, seen = [], [net], {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin in stop_ports:
                        found.append(("PIN", pin))
                    continue
                master = design["components"].get(inst, ("",))[0]
                if pin == "SI" and FLOP.match(master):
                    found.append((inst, pin))
                elif master in through_blocks and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif pin == "A" and BUFFER.match(master):
                    for output in index.get((inst, "Y"), []):
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
        frontier = following
    return found


def trace_chain(design, index, start_port, stop_ports, through_blocks):
    """Flops met from a scan input port to a scan output port, following SI to QN through buffers."""
    nets = index.get(("PIN", start_port), [])
    flops, visited = 0, set()
    while len(nets) == 1:
        links = next_links(design, index, nets[0], stop_ports, through_blocks)
        if len(links) != 1:
            return None
        inst, pin = links[0]
        if inst == "PIN":
            return flops, pin
        if inst in visited:
            return None
        visited.add(inst)
        if pin == "SI":
            flops += 1
            nets = index.get((inst, "QN"), []) or index.get((inst, "Q"), [])
        else:
            nets = index.get((inst, pin.replace("scan_in", "scan_out")), [])
    return None


def check_chains(report, design, count, balanced, through_blocks=()):
    index = pin_index(design)
    ports_in = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda name: int(re.search(r"\d+", name)[0]))
    ports_out = {name for name in design["pins"] if name.startswith("scan_out")}
    report.item(len(ports_in) == count, f"scan chains: {len(ports_in)} scan inputs, {count} wanted")
    lengths, broken = {}, []
    for port in ports_in:
        result = trace_chain(design, index, port, ports_out, through_blocks)
        if result is None or result[1] != port.replace("scan_in", "scan_out"):
            broken.append(port)
        else:
            lengths[port] = result[0]
    report.item(not broken, f"scan chains: {len(broken)} broken or crossed {broken[:5]}")
    flops = sum(1 for master, *_ in design["components"].values() if FLOP.match(master))
    on_chains = sum(lengths.values())
    report.item(on_chains == flops, f"scan chains: {on_chains} of {flops} flops on a chain")
    own = [lengths[port] for port in balanced if port in lengths]
    if own:
        spread = (max(own) - min(own)) / max(max(own), 1)
        report.item(spread <= CHAIN_SPREAD_MAX, f"scan chains: lengths {own}, spread {spread:.3f} (limit {CHAIN_SPREAD_MAX})")
    else:
        report.item(False, "scan chains: no balanced chain traced")


def check_layer(report, settings, wanted):
    text = open(settings).read()
    match = re.search(r"MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)", text)
    found = match[1] if match else None
    report.item(found == wanted, f"routing layers: top layer {found} in {settings}, {wanted} wanted")


def check_reference(report, design, path):
    """Die, core rows and every pin's layer, shape and place against another placed DEF."""
    reference = read_def(path)
    report.item(design["die"] == reference["die"] and design["units"] == reference["units"],
                f"die {design['die']} against {reference['die']} of {path}")
    report.item(min(design["rows"], default=None) == min(reference["rows"], default=None) and len(design["rows"]) == len(reference["rows"]),
                f"core rows: {len(design['rows'])} against {len(reference['rows'])} of {path}")
    keys = ("layer", "shape", "xy", "orient")
    moved = [name for name, pin in reference["pins"].items()
             if name not in design["pins"] or any(design["pins"][name][key] != pin[key] for key in keys)]
    extra = sorted(set(design["pins"]) - set(reference["pins"]))
    report.item(not moved and not extra and reference["pins"],
                f"pins against {path}: {len(reference['pins'])} pins, {len(moved)} moved or missing {moved[:5]}, {len(extra)} new {extra[:5]}")


def check_tile(args, report):
    design = read_def(args.def_file)
    if args.reference:
        check_reference(report, design, args.reference)
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    aspect = (y1 - y0) / (x1 - x0)
    report.item(TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1], f"aspect ratio height/width {aspect:.2f}, {TILE_ASPECT} wanted")
    sizes = read_lef_sizes(args.lef)
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values() if master in sizes)
    rows = [(int(x), int(y)) for x, y in design["rows"]]
    core = (x1 - x0) * (y1 - y0)
    if rows:
        core_x0 = min(x for x, _ in rows) / units
        core_y0 = min(y for _, y in rows) / units
        core = (x1 - 2 * (core_x0 - x0) - x0) * (y1 - 2 * (core_y0 - y0) - y0)
    utilization = area / core
    wanted = tuple(args.utilization) if args.utilization else TILE_UTILIZATION
    report.item(wanted[0] <= utilization <= wanted[1], f"utilization {utilization:.3f}, {wanted} wanted")
    check_sides(report, design, TILE_SIDES)
    check_vt(report, design)
    check_chains(report, design, TILE_CHAINS, [f"scan_in[{index}]" for index in range(TILE_CHAINS)])
    check_layer(report, args.settings, TILE_LAYER)


def uncovered(low, high, covers):
    spans = [(low, high)]
    for start, end in covers:
        pieces = []
        for a, b in spans:
            pieces += [(a, min(b, start)), (max(a, end), b)]
        spans = [(a, b) for a, b in pieces if b - a > ROUNDING_UM]
    return spans


def tile_columns(tiles):
    columns, index, reach = {}, -1, float("-inf")
    for name, outline in sorted(tiles.items(), key=lambda item: item[1][0]):
        if outline[0] >= reach - ROUNDING_UM:
            index += 1
        reach = max(reach, outline[2])
        columns[name] = index
    return columns


def listed_width(pending):
    """The first width the pending row gives, which is the widest channel between tiles it covers."""
    if pending is None or TILE_CHANNEL_KEY not in pending:
        return None
    match = re.search(r"(\d+(?:\.\d+)?) um", pending[TILE_CHANNEL_KEY])
    if not match:
        raise ValueError(f"pending row {TILE_CHANNEL_KEY} gives no channel width in um")
    return float(match[1])


def check_tile_channels(report, design, sizes, block_masters, pending_path):
    """Gap between every two tiles that face each other past the macros."""
    tiles = {name: box(design, name, sizes) for name, (master, *_) in design["components"].items() if master == TILE_MASTER}
    others = [box(design, name, sizes) for name, (master, *_) in design["components"].items()
              if master in block_masters and master != TILE_MASTER]
    if not tiles:
        report.item(False, f"channels between tiles: no instance of {TILE_MASTER}")
        return
    listed = listed_width(read_pending(pending_path) if pending_path else None)

    # The centre column stands between the middle two tile columns and holds
    # logic, so it is no plain channel.
    columns = tile_columns(tiles)
    count = len(set(columns.values()))
    centre = {count // 2 - 1, count // 2} if count % 2 == 0 else set()

    measured = 0
    names = sorted(tiles, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for first, second in itertools.permutations(names, 2):
        near, far = tiles[first], tiles[second]
        for axis in (0, 1):
            across = 1 - axis
            gap = far[axis] - near[axis + 2]
            low, high = max(near[across], far[across]), min(near[across + 2], far[across + 2])
            if gap < -ROUNDING_UM or high - low <= ROUNDING_UM:
                continue
            if axis == 0 and {columns[first], columns[second]} == centre:
                continue
            between = [outline for name, outline in tiles.items() if name not in (first, second)] + others
            covers = sorted((outline[across], outline[across + 2]) for outline in between
                            if outline[axis] < far[axis] - ROUNDING_UM and outline[axis + 2] > near[axis + 2] + ROUNDING_UM)
            free = sum(end - start for start, end in uncovered(low, high, covers))
            if free <= ROUNDING_UM:
                continue

            measured += 1
            text = (f"channel between tiles {first} and {second} {gap:.2f} um along {free:.2f} um "
                    f"with no macro between (limit {CHANNEL_MAX_UM})")
            if gap <= CHANNEL_MAX_UM + ROUNDING_UM:
                report.item(True, text)
            elif listed is not None and round(gap, 2) <= listed:
                report.open(f"{text}, listed as {TILE_CHANNEL_KEY} up to {listed} um")
            else:
                beyond = f", over the {listed} um of {TILE_CHANNEL_KEY}" if listed is not None else ""
                report.item(False, text + beyond)
    report.item(measured > 0, f"channels between tiles: {measured} measured, centre column excluded")


def check_top(args, report):
    design = read_def(args.def_file)
    if args.reference:
        check_reference(report, design, args.reference)
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    report.item(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"aspect ratio width/height {aspect:.2f}, {TOP_ASPECT} wanted")
    sizes = read_lef_sizes(args.lef)
    units_boxes = []
    for k in range(12):
        tile = f"g_term[{k}].u_tile"
        if tile not in design["components"]:
            report.item(False, f"tile {tile} missing")
            continue
        orient = design["components"][tile][3]
        report.item(orient == TILE_ORIENT[k], f"tile {k} orientation {orient}, {TILE_ORIENT[k]} wanted")
        tile_box = box(design, tile, sizes)
        stack = []
        macros = sorted(name for name in design["components"]
                        if re.fullmatch(rf"g_term\[{k}\]\.u_line_ram\w*\.u_regfile", name))
        report.item(len(macros) == args.macros_per_tile,
                    f"tile {k} line-buffer macros {len(macros)}, {args.macros_per_tile} wanted")
        for macro in macros:
            macro_orient = design["components"][macro][3]
            report.item(macro_orient == orient, f"macro {macro} orientation {macro_orient}, tile's {orient}")
            macro_box = box(design, macro, sizes)
            facing = macro_box[0] >= tile_box[2] - 0.01 if k % 6 < 3 else macro_box[2] <= tile_box[0] + 0.01
            gap = macro_box[0] - tile_box[2] if k % 6 < 3 else tile_box[0] - macro_box[2]
            report.item(facing and gap <= CHANNEL_MAX_UM, f"macro {macro} on the tile's centre side, seam {gap:.2f} um")
            stack.append(macro_box)
        if len(stack) == 2 and macros == [f"g_term[{k}].u_line_ram_{part}.u_regfile" for part in ("hi", "lo")]:
            lo_north = stack[1][1] > stack[0][1]
            wanted = (k < 6) == LO_NORTH_IN_R0
            report.item(lo_north == wanted, f"tile {k} stack order, low macro {'north' if lo_north else 'south'}")
        units_boxes.append((k, min([tile_box[0]] + [b[0] for b in stack]), tile_box[1], max([tile_box[2]] + [b[2] for b in stack]), tile_box[3]))

    for row in (range(0, 6), range(6, 12)):
        boxes = sorted((b for b in units_boxes if b[0] in row), key=lambda b: b[1])
        order = [b[0] for b in boxes]
        report.item(order == list(row), f"tile order west to east {order}")
        gaps = [boxes[index + 1][1] - boxes[index][3] for index in range(len(boxes) - 1)]
        plain = [gap for position, gap in enumerate(gaps) if position != 2]
        report.item(all(0 <= gap <= CHANNEL_MAX_UM for gap in plain), f"channels between units {[round(gap, 2) for gap in gaps]} um, centre excluded")
    north = [b for b in units_boxes if b[0] < 6]
    south = [b for b in units_boxes if b[0] >= 6]
    if north and south:
        middle = min(b[2] for b in north) - max(b[4] for b in south)
        report.item(0 <= middle <= CHANNEL_MAX_UM, f"middle channel {middle:.2f} um")

    check_tile_channels(report, design, sizes, read_lef_blocks(args.lef), args.pending)

    blocks = [name for name, (master, *_) in design["components"].items() if master in ("hrre_tile", "fakeregfile_128x64")]
    outlines = [box(design, name, sizes) for name in blocks]
    inside = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master in sizes and master not in ("hrre_tile", "fakeregfile_128x64") and x is not None:
            cx, cy = x / units + sizes[master][0] / 2, y / units + sizes[master][1] / 2
            inside += any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in outlines)
    report.item(inside == 0, f"keep-outs: {inside} cells inside a tile or macro outline")
    check_sides(report, design, TOP_SIDES)
    check_vt(report, design)
    check_chains(report, design, TOP_CHAINS, [f"scan_in[{index}]" for index in range(24, 24 + TOP_OWN_CHAINS)], ("hrre_tile",))
    check_layer(report, args.settings, TOP_LAYER)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reference", help="placed DEF whose die, rows and pins the design must keep")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="tile utilization range where the outline is kept from a reference")
    parser.add_argument("--macros-per-tile", type=int, default=2, help="line-buffer macros beside each tile")
    parser.add_argument("--pending", help="open items, whose tile_channels row covers channels between tiles up to its width")
    args = parser.parse_args()
    report = Report()
    try:
        (check_tile if args.level == "tile" else check_top)(args, report)
    except (OSError, KeyError, TypeError, ValueError) as error:
        report.item(False, f"check could not run: {error!r}")
    listed = f", {len(report.listed)} listed in {args.pending}" if report.listed else ""
    print(f"FLOORPLAN {'FAIL' if report.failures else 'PASS'} {args.level}: {len(report.failures)} failures{listed}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
