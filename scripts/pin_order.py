#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin list of a level in its RTL port order
# ============================================================================

import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, side_of  # noqa: E402

OPEN  = "([{"
CLOSE = ")]}"


# ---------------------------------------------------------------- rtl reading
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def group_end(text, start):
    """Index just past the bracket group that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in OPEN:
            depth += 1
        elif text[index] in CLOSE:
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced brackets")


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in OPEN:
            depth += 1
        elif char in CLOSE:
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bus_range(bounds):
    """MSB-first flag, low bit and high bit (None where a parameter sets it)."""
    left, right = (bound.strip() for bound in bounds.split(":"))
    try:
        left, right = int(left, 0), int(right, 0)
        return left >= right, min(left, right), max(left, right)
    except ValueError:
        pass
    if right == "0":
        return True, 0, None
    if left == "0":
        return False, 0, None
    raise ValueError(f"range [{bounds}] has no constant end")


def rtl_ports(paths, module):
    """(name, direction, bus range or None) of each port, in declared order."""
    for path in paths:
        text = strip_comments(Path(path).read_text())
        match = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
        if not match:
            continue
        position = match.end()
        while True:
            rest = text[position:]
            skip = re.match(r"\s*import\s+[^;]*;", rest)
            if skip:
                position += skip.end()
                continue
            skip = re.match(r"\s*#\s*", rest)
            if skip:
                position = group_end(text, position + skip.end())
                continue
            break
        head = re.match(r"\s*\(", text[position:])
        if not head:
            raise ValueError(f"{path}: module {module} has no port list")
        start = position + head.end() - 1
        ports, direction = [], None
        for entry in split_top(text[start + 1:group_end(text, start) - 1]):
            words = re.match(r"(input|output|inout)\b", entry)
            if words:
                direction = words[1]
            name = re.search(r"([A-Za-z_]\w*)\s*$", entry)
            if not name or direction is None:
                raise ValueError(f"{path}: cannot read port '{entry}' of {module}")
            ranges = re.findall(r"\[([^\[\]]+)\]", entry[:name.start()])
            if len(ranges) > 1:
                raise ValueError(f"{path}: port {name[1]} has more than one packed range")
            ports.append((name[1], direction, bus_range(ranges[0]) if ranges else None))
        return ports
    raise ValueError(f"module {module} is in none of {', '.join(map(str, paths))}")


# ---------------------------------------------------------------- def reading
def design_name(path):
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match[1]
    raise ValueError(f"{path} has no DESIGN line")


def main():
    if len(sys.argv) < 4:
        print("usage: pin_order.py FINAL_DEF OUT_CSV RTL...")
        return 2
    def_path, out_path, rtl_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        level = design_name(def_path)
        ports = rtl_ports(rtl_paths, level)
    except (OSError, ValueError) as error:
        print(f"pin_order: {error}")
        return 1

    design = read_def(def_path)
    units = design["units"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # ---------------------------------------------------------------- order
    # Bus bits follow their declared range. Every signal pin of the DEF must
    # belong to exactly one port and every port must have its pins.
    rows, used, faults = [], set(), []
    for name, direction, bus in ports:
        if bus is None:
            bits = [name] if name in pins else []
        else:
            msb_first, low, high = bus
            found = {}
            for pin in pins:
                match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", pin)
                if match:
                    found[int(match[1])] = pin
            expected = list(range(low, (high if high is not None else max(found, default=low)) + 1))
            if found and sorted(found) != expected:
                faults.append(f"{name} has bits {sorted(found)}, not {low} to {expected[-1]}")
            bits = [found[index] for index in sorted(found, reverse=msb_first)]
        if not bits:
            faults.append(f"port {name} has no pin in {def_path}")
        for bit in bits:
            pin = pins[bit]
            used.add(bit)
            if pin["xy"] is None:
                faults.append(f"pin {bit} is not placed")
                continue
            x, y = pin["xy"]
            rows.append([bit, direction, side_of(pin["xy"], design["die"]), pin["layer"],
                         f"{x / units:.3f}", f"{y / units:.3f}"])
    faults += [f"pin {name} belongs to no port of {level}" for name in sorted(set(pins) - used)]
    if faults:
        for fault in faults:
            print(f"pin_order: {fault}")
        return 1

    with open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "side", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    print(f"pin_order: {len(rows)} pins of {len(ports)} ports of {level} written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
