#!/usr/bin/env python3
# ============================================================================
# spare_check.py
# Spare cell groups of a final DEF: placement and ties
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- spare groups
LIBRARY = "_ASAP7_75t_L"
ROLES = {
    "inv0":  "INVx1",
    "inv1":  "INVx1",
    "nand0": "NAND2x1",
    "nand1": "NAND2x1",
    "nor0":  "NOR2x1",
    "nor1":  "NOR2x1",
    "aoi":   "AOI22x1",
    "oai":   "OAI22x1",
    "xor":   "XOR2x1",
    "buf":   "BUFx2",
    "flop":  "SDFHx1",
    "tie":   "TIELOx1",
}
FLOP_FIXED = ("CLK", "SE", "SI")
FLOP_DATA  = "D"

SPARE      = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)$")
NOT_LOGIC  = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CHAIN_CELL = re.compile(r"^(BUF|HB|INV)")
CHAIN_DEPTH = 16

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO",
                  "ROUTEHALO", "EEQMASTER", "PROPERTY", "GENERATE", "MASKSHIFT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS",
                    "GROUPS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- lef reading
def read_lef(paths):
    """Per macro: class words, size in um and pin directions."""
    macros = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and macro is None:
                    macro = {"class": (), "size": None, "pins": {}}
                    name = words[1]
                    macros[name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif pin is None and words[1] == name:
                        macro = None
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif key == "DIRECTION" and pin is not None and macro["pins"][pin] != "SUPPLY":
                    macro["pins"][pin] = words[1]
                elif key == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro["pins"][pin] = "SUPPLY"
                elif key == "CLASS" and pin is None:
                    macro["class"] = tuple(word for word in words[1:] if word != ";")
                elif key == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
    return macros


# ---------------------------------------------------------------- def reading
def read_components(lines, components):
    """Components up to END COMPONENTS, with a short path for the usual one-line entry."""
    words = []
    for number, line in lines:
        if not words:
            short = line.split()
            place = len(short) - 8
            if place in (3, 6) and short[-1] == ";" and short[0] == "-" and short[place] == "+" \
                    and short[place + 1] in PLACEMENTS and short[place + 2] == "(" and short[place + 5] == ")" \
                    and (place == 3 or short[3:5] == ["+", "SOURCE"]):
                components[short[1]] = (short[2], short[place + 1], int(short[place + 3]), int(short[place + 4]), short[place + 6])
                continue
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not words and text.startswith("END "):
            return
        words.extend(text.split())
        if words[0] != "-":
            raise ParseError(f"line {number}: not a component entry: {text[:80]}")
        if words[-1] == ";":
            name, value = parse_component(number, words)
            components[name] = value
            words = []
    raise ParseError("COMPONENTS not closed")


def parse_component(number, words):
    if len(words) < 4:
        raise ParseError(f"line {number}: short component entry")
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or words[index + 1] not in COMPONENT_KEYS:
            raise ParseError(f"line {number}: unknown component field {' '.join(words[index:index + 2])}")
        key = words[index + 1]
        if key in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise ParseError(f"line {number}: bad placement of {name}")
            status, x, y, orient = key, int(place[1]), int(place[2]), place[4]
        elif key == "UNPLACED":
            status = key
        index += 2
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    return name, (master, status, x, y, orient)


def net_connections(number, words):
    pins, index = [], 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"line {number}: unparsed connection in net {words[1]}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins


def read_nets(lines, nets):
    """Connections of every net. Routing lines are passed over without splitting them, for speed."""
    head, routing = [], False
    for number, line in lines:
        text = line.lstrip()
        if routing:
            if not text.startswith(("NEW ", "+", "(")) and text.strip():
                raise ParseError(f"line {number}: unparsed routing line: {text[:80]}")
            if text.rstrip().endswith(";"):
                routing = False
            continue
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        if not head and text.startswith("END "):
            return
        head.extend(text.split())
        if head[0] != "-" or len(head) < 2:
            raise ParseError(f"line {number}: not a net entry: {text[:80]}")
        if "+" in head or head[-1] == ";":
            nets[head[1]] = net_connections(number, head)
            routing = head[-1] != ";"
            head = []
    raise ParseError("NETS not closed")


def read_def(path, with_nets=True):
    design = {"components": {}, "nets": {}, "name": None, "units": None, "die": None}
    seen = set()
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:] == ["DESIGN"]:
                seen.add("END")
                break
            if key == "COMPONENTS":
                read_components(lines, design["components"])
                if len(design["components"]) != int(words[1]):
                    raise ParseError(f"COMPONENTS {words[1]} declared, {len(design['components'])} read")
                seen.add(key)
            elif key == "NETS" and with_nets:
                read_nets(lines, design["nets"])
                if len(design["nets"]) != int(words[1]):
                    raise ParseError(f"NETS {words[1]} declared, {len(design['nets'])} read")
                seen.add(key)
            elif key in SKIPPED_SECTIONS or key == "NETS":
                for _, skipped in lines:
                    if skipped.lstrip().startswith("END") and skipped.split()[:2] == ["END", key]:
                        break
                else:
                    raise ParseError(f"section {key} not closed")
            elif key in STATEMENTS:
                while not line.rstrip().endswith(";"):
                    number, line = next(lines)
                    words += line.split()
                if key == "DESIGN":
                    design["name"] = words[1]
                elif key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(corners[:4])
            else:
                raise ParseError(f"line {number}: unparsed line: {line.strip()[:80]}")
    wanted = {"COMPONENTS", "END"} | ({"NETS"} if with_nets else set())
    missing = sorted(wanted - seen)
    if missing or design["units"] is None or design["die"] is None:
        raise ParseError(f"missing from the DEF: {missing + [k for k in ('units', 'die') if design[k] is None]}")
    return design


# ---------------------------------------------------------------- report
class Report:
    def __init__(self):
        self.failures = []

    def item(self, ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)


def outline(component, macro, units):
    master, status, x, y, orient = component
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


# ---------------------------------------------------------------- groups
def find_groups(report, design, macros):
    groups = defaultdict(dict)
    strangers = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match[3] not in ROLES:
            strangers.append(name)
            continue
        groups[(match[1], int(match[2]))][match[3]] = name
    report.item(not strangers, f"spare names: {len(strangers)} not of the form spare_<region>_<n>_<role> {strangers[:5]}")

    complete, broken = {}, []
    for key in sorted(groups):
        members = groups[key]
        faults = []
        for role, master in ROLES.items():
            name = members.get(role)
            if name is None:
                faults.append(f"{role} missing")
                continue
            found, status = design["components"][name][:2]
            if found != master + LIBRARY:
                faults.append(f"{role} is {found}")
            elif status != "FIXED":
                faults.append(f"{role} {status or 'unplaced'}")
            elif macros.get(found, {}).get("size") is None:
                faults.append(f"{role} master {found} not in the LEF")
        if faults:
            broken.append(f"spare_{key[0]}_{key[1]}: {', '.join(faults)}")
            continue
        boxes = [outline(design["components"][name], macros[design["components"][name][0]], design["units"])
                 for name in members.values()]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        complete[key] = ((x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1))
    for text in broken:
        print(f"  incomplete group {text}")
    report.item(not broken, f"spare groups: {len(broken)} incomplete")
    return groups, complete


def report_counts(report, complete, minimum):
    regions = defaultdict(int)
    for region, _ in complete:
        regions[region] += 1
    print(f"  {'region':<12}{'groups':>8}")
    for region in sorted(regions):
        print(f"  {region:<12}{regions[region]:>8}")
    report.item(len(complete) >= minimum, f"complete spare groups: {len(complete)} ({minimum} at least)")


# ---------------------------------------------------------------- distance
def logic_cells(design, macros):
    for name, component in design["components"].items():
        master = component[0]
        if name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        macro = macros.get(master)
        if macro is None or not macro["class"] or macro["class"][0] != "CORE":
            continue
        yield name, component, macro


def check_distance(report, design, macros, complete, maximum, worst_count):
    centres = sorted((x, y, key) for key, (x, y, _) in complete.items())
    columns = [x for x, _, _ in centres]
    units = design["units"]
    distances, unplaced = [], []
    for name, component, macro in logic_cells(design, macros):
        if component[2] is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = outline(component, macro, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        best, nearest = math.inf, None
        start = bisect.bisect_left(columns, x)
        left, right = start - 1, start
        while left >= 0 or right < len(centres):
            reach_left = x - columns[left] if left >= 0 else math.inf
            reach_right = columns[right] - x if right < len(centres) else math.inf
            if min(reach_left, reach_right) >= best:
                break
            if reach_left <= reach_right:
                index, left = left, left - 1
            else:
                index, right = right, right + 1
            gx, gy, key = centres[index]
            distance = math.hypot(gx - x, gy - y)
            if distance < best:
                best, nearest = distance, key
        distances.append((best, name, x, y, nearest))
    report.item(not unplaced, f"logic cells: {len(unplaced)} without a place {[unescape(n) for n in unplaced[:5]]}")
    if not centres:
        report.item(False, f"largest distance from a logic cell to a complete group: no complete group for {len(distances)} cells")
        return
    distances.sort(reverse=True)
    largest = distances[0][0] if distances else 0.0
    print(f"  logic cells measured: {len(distances)}")
    for distance, name, x, y, key in distances[:worst_count]:
        group = f"spare_{key[0]}_{key[1]}" if key else "none"
        print(f"  {distance:10.2f} um  {unescape(name)} at ({x:.2f}, {y:.2f}) nearest {group}")
    report.item(largest <= maximum, f"largest distance from a logic cell to a complete group: {largest:.2f} um ({maximum} um at most)")


# ---------------------------------------------------------------- connections
def pin_index(design):
    index = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            index[pin] = net
    return index


def signal_pins(macro, direction):
    return sorted(pin for pin, kind in macro["pins"].items() if kind == direction)


def chain_only(design, macros, index, net, depth=0):
    """True when every load of the net is a scan input, a scan output port or a buffer that leads to one."""
    if depth > CHAIN_DEPTH:
        return False
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = design["components"].get(inst, ("",))[0]
        macro = macros.get(master, {"class": (), "pins": {}})
        direction = macro["pins"].get(pin)
        if direction == "OUTPUT":
            continue
        if pin == "SI" or (macro["class"][:1] == ("BLOCK",) and pin.startswith("scan_in")):
            continue
        if CHAIN_CELL.match(master) and direction == "INPUT":
            outputs = [index.get((inst, out)) for out in signal_pins(macro, "OUTPUT")]
            if all(out is not None and chain_only(design, macros, index, out, depth + 1) for out in outputs):
                continue
        return False
    return True


def loads(design, macros, net, driver):
    found = []
    for inst, pin in design["nets"].get(net, []):
        if (inst, pin) == driver:
            continue
        if inst != "PIN":
            macro = macros.get(design["components"].get(inst, ("",))[0])
            if macro is not None and macro["pins"].get(pin) == "OUTPUT":
                continue
        found.append((inst, pin))
    return found


def check_ties(report, design, macros, groups):
    """Ties, loads and use of every spare. Returns the used spares and the unused ones per region and role."""
    index = pin_index(design)
    faults, used = [], []
    left = defaultdict(int)
    for (region, number), members in sorted(groups.items()):
        tie_net = f"spare_{region}_{number}_low"
        group_pins = set()
        for name in members.values():
            master = design["components"][name][0]
            for pin in macros.get(master, {"pins": {}})["pins"]:
                group_pins.add((name, pin))

        for role, name in sorted(members.items()):
            master = design["components"][name][0]
            macro = macros.get(master)
            if macro is None:
                faults.append(f"{name}: master {master} not in the LEF")
                continue
            inputs, outputs = signal_pins(macro, "INPUT"), signal_pins(macro, "OUTPUT")
            if len(outputs) != 1:
                faults.append(f"{name}: {len(outputs)} outputs in the LEF of {master}")
                continue
            output = outputs[0]
            output_net = index.get((name, output))
            output_loads = loads(design, macros, output_net, (name, output)) if output_net else []

            if role == "tie":
                if output_net != tie_net:
                    faults.append(f"{name}: {output} on {output_net}, {tie_net} wanted")
                    continue
                foreign = [load for load in output_loads if load not in group_pins]
                if foreign:
                    used.append((name, role, region, output_net, []))
                else:
                    left[(region, role)] += 1
                continue

            states = {}
            for pin in inputs:
                net = index.get((name, pin))
                states[pin] = "open" if net is None else "tied" if net == tie_net else net
            if role == "flop":
                for pin in FLOP_FIXED:
                    if states.get(pin) in (None, "open", "tied"):
                        faults.append(f"{name}: {pin} {states.get(pin, 'missing')}, a chain or clock net wanted")
                if not output_loads:
                    faults.append(f"{name}: {output} drives no scan input")
                functional = output_net is not None and not chain_only(design, macros, index, output_net)
                data = {FLOP_DATA: states.get(FLOP_DATA, "open")}
            else:
                functional = bool(output_loads)
                data = states
            driven = [pin for pin, state in data.items() if state not in ("open", "tied")]
            is_used = functional or bool(driven)

            for pin, state in sorted(data.items()):
                if state == "open":
                    faults.append(f"{name}: {pin} not connected, {tie_net} wanted")
            if role != "flop" and driven and not output_loads:
                faults.append(f"{name}: {','.join(driven)} off {tie_net} but {output} has no load")
            if is_used:
                used.append((name, role, region, output_net, [f"{pin}={unescape(state)}" for pin, state in sorted(data.items())]))
            else:
                left[(region, role)] += 1

    for text in faults:
        print(f"  {unescape(text)}")
    report.item(not faults, f"spare ties and loads: {len(faults)} faults")
    return used, left


def used_table(used, left):
    lines = ["Used spares", "", f"{'instance':<28}{'role':<7}{'region':<10}{'output net':<32}inputs"]
    for name, role, region, output_net, inputs in used:
        lines.append(f"{name:<28}{role:<7}{region:<10}{unescape(output_net or '-'):<32}{' '.join(inputs) or '-'}")
    lines += ["", "Spares left", "", f"{'region':<10}" + "".join(f"{role:>7}" for role in ROLES)]
    for region in sorted({region for region, _ in left} | {region for _, _, region, _, _ in used}):
        lines.append(f"{region:<10}" + "".join(f"{left.get((region, role), 0):>7}" for role in ROLES))
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- area
def spare_share(design, macros):
    spare, total = 0.0, 0.0
    for name, component in design["components"].items():
        master = component[0]
        macro = macros.get(master)
        if macro is None or macro["size"] is None or macro["class"][:1] != ("CORE",) or NOT_LOGIC.match(master):
            continue
        area = macro["size"][0] * macro["size"][1]
        total += area
        if SPARE.match(name):
            spare += area
    return spare, total


# ---------------------------------------------------------------- main
def run(args, report):
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    print(f"design {design['name']}: {len(design['components'])} components, {len(design['nets'])} nets")
    unknown = sorted({component[0] for component in design["components"].values() if component[0] not in macros})
    report.item(not unknown, f"masters: {len(unknown)} not in the LEF {unknown[:5]}")

    groups, complete = find_groups(report, design, macros)
    report_counts(report, complete, args.groups_min)
    check_distance(report, design, macros, complete, args.distance_max, args.worst)
    used, left = check_ties(report, design, macros, groups)

    expected = args.expect_used if args.expect_used is not None else (None if args.used else 0)
    if args.used:
        table = used_table(used, left)
        print(table, end="")
        with open(args.used, "w") as output:
            output.write(table)
    if expected is not None:
        report.item(len(used) == expected, f"used spares: {len(used)}, {expected} expected")
    else:
        print(f"  used spares: {len(used)}")

    spare, total = spare_share(design, macros)
    share = spare / total if total else 0.0
    print(f"spare area {spare:.3f} um2 of {total:.3f} um2 standard cells: {100 * share:.3f} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups-min", type=int, required=True)
    parser.add_argument("--distance-max", type=float, required=True, help="um")
    parser.add_argument("--used", metavar="REPORT", help="list the used spares of an ECO and write the table here")
    parser.add_argument("--expect-used", type=int)
    parser.add_argument("--worst", type=int, default=10, help="farthest logic cells to print")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except (OSError, ParseError, KeyError, IndexError, TypeError, ValueError, StopIteration) as error:
        report.item(False, f"check could not run: {error!r}")
    print(f"SPARE CHECK {'FAIL' if report.failures else 'PASS'} {args.def_file}: {len(report.failures)} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
