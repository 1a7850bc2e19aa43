#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Top-level power of a sign-off run by class
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
TOLERANCE = 0.1
COLUMNS   = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

LINE_BUFFER = "fakeregfile_128x64"
FLOP        = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
UNIT        = re.compile(r"^(u_\w+)\.")
SPARE       = re.compile(r"^spare_[a-z]+_\d+_[a-z]+\d?$")

# ---------------------------------------------------------------- classes
# Cells first, then instance names. The clock tree takes the tree builder's
# buffers and dummy loads, the buffers that the layout puts beside slow
# clock gates, the macros' clock branch, and every clock gate.
BY_CELL = [
    (re.compile(r"^(FILLER|TAPCELL|DECAP)"), "fill and tap cells"),
    (re.compile(r"^TIE(HI|LO)"),             "tie cells"),
    (re.compile(r"^ICG"),                    "clock tree"),
]
BY_NAME = [
    (re.compile(r"^(clkbuf_|clkload\d|gate_clock_buffer_\d|macro_clock_(head|leaf)_\d)"), "clock tree"),
    (re.compile(r"^hold\d+$"),                                                       "hold buffers"),
    (re.compile(r"^(rebuffer|split|wire|max_length|load_slew|input|output)\d+$"),    "repair buffers"),
    (re.compile(r"^(scan_cross_\d+_(in|out)\d|scan_en_port_buffer\d+$)"),            "scan buffers"),
    (re.compile(r"^(_\d+_|remap\d+)$"),                                              "combinational logic"),
]
ORDER = ["line-buffer macros", "line-buffer macro allowance", "tiles", "clock tree", "registers",
         "hold buffers", "repair buffers", "scan buffers", "tie cells", "spare cells", "combinational logic",
         "fill and tap cells"]


class BreakdownError(Exception):
    pass


class Row:
    def __init__(self):
        self.count     = 0
        self.internal  = 0.0
        self.switching = 0.0
        self.leakage   = 0.0
        self.total     = 0.0
        self.split     = True

    def add(self, internal, switching, leakage, total, count=1):
        self.count     += count
        self.internal  += internal
        self.switching += switching
        self.leakage   += leakage
        self.total     += total


# ---------------------------------------------------------------- inputs
def read_report(folder, names):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: cannot read figures ({error})")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: figures missing: {', '.join(missing)}")
    return report.get("top", ""), figures


def read_allowance(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"{path}: cannot read limits ({error})")
    return limits.get("power", {}).get("macro_mw", {})


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BreakdownError(f"{path}: columns missing: {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            instance, cell, *values = (fields[k] for k in index)
            try:
                yield instance, cell, [float(value) * 1e3 for value in values]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: power is not a number")


# ---------------------------------------------------------------- classify
def classify(instance, cell):
    # Spare groups, used or not, count apart, tie cells and flops included.
    if SPARE.match(instance):
        return "spare cells"
    for pattern, name in BY_CELL:
        if pattern.match(cell):
            return name
    unit = UNIT.match(instance)
    if unit and FLOP.match(cell):
        return f"registers {unit[1]}"
    for pattern, name in BY_NAME:
        if pattern.match(instance):
            return name
    return None


def breakdown(top_folder, tile_folder, limits):
    power_names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    _, top          = read_report(top_folder, ["power_mw"])
    tile_cell, tile = read_report(tile_folder, power_names)
    allowance       = read_allowance(limits)

    rows = {}
    macro_counts = {}
    unknown = []
    for instance, cell, (internal, switching, leakage, total) in read_instances(top_folder):
        if cell == tile_cell:
            if total != 0.0:
                raise BreakdownError(f"{instance}: the tile has {total:.4f} mW of its own in the top's table")
            rows.setdefault("tiles", Row()).add(tile["internal_power_mw"], tile["switching_power_mw"],
                                                tile["leakage_power_mw"], tile["power_mw"])
            continue
        if cell in allowance:
            macro_counts[cell] = macro_counts.get(cell, 0) + 1
        name = "line-buffer macros" if cell == LINE_BUFFER else classify(instance, cell)
        if name is None:
            unknown.append(f"{instance} ({cell})")
            continue
        rows.setdefault(name, Row()).add(internal, switching, leakage, total)

    if unknown:
        shown = ", ".join(unknown[:5]) + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else "")
        raise BreakdownError(f"{len(unknown)} instances fit no class: {shown}")
    if "tiles" not in rows:
        raise BreakdownError(f"the top places no {tile_cell or 'tile'}")

    # The sign-off run adds a fixed power to each instance of a listed macro.
    if macro_counts:
        extra = Row()
        extra.split = False
        for cell, count in macro_counts.items():
            extra.add(0.0, 0.0, 0.0, count * float(allowance[cell]), count)
        rows["line-buffer macro allowance"] = extra
    return rows, top, tile


# ---------------------------------------------------------------- table
def rank(name):
    key = "registers" if name.startswith("registers") else name
    return (ORDER.index(key) if key in ORDER else len(ORDER), name)


def print_table(rows, top, tile):
    total = sum(row.total for row in rows.values())
    print(f"{'class':<30} {'instances':>9} {'internal':>10} {'switching':>10} "
          f"{'leakage':>10} {'total':>10} {'share':>7}")
    print(f"{'':<30} {'':>9} {'(mW)':>10} {'(mW)':>10} {'(mW)':>10} {'(mW)':>10} {'(%)':>7}")
    for name in sorted(rows, key=rank):
        row = rows[name]
        split = [f"{value:10.3f}" if row.split else f"{'-':>10}"
                 for value in (row.internal, row.switching, row.leakage)]
        print(f"{name:<30} {row.count:>9,} {' '.join(split)} {row.total:10.3f} "
              f"{100.0 * row.total / top['power_mw']:7.2f}")
    placed = sum(row.count for row in rows.values() if row.split)
    print(f"{'sum of classes':<30} {placed:>9,} {'':>32} {total:10.3f}")
    print(f"{'power_mw of the run':<30} {'':>9} {'':>32} {top['power_mw']:10.3f}")
    if "workload_ns" in top and "workload_ns" in tile:
        print(f"workload: top {top['workload_ns']:.3f} ns, tile {tile['workload_ns']:.3f} ns")
    return total


def main():
    parser = argparse.ArgumentParser(description="Top-level power of a sign-off run by class")
    parser.add_argument("run", nargs="?", default=ROOT / "build" / "signoff" / "hrre_top")
    parser.add_argument("--tile", default=ROOT / "build" / "signoff" / "hrre_tile")
    parser.add_argument("--limits", default=ROOT / "signoff" / "hrre_top.limits.toml")
    options = parser.parse_args()

    try:
        rows, top, tile = breakdown(options.run, options.tile, options.limits)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    total = print_table(rows, top, tile)
    difference = total - top["power_mw"]
    if abs(difference) > TOLERANCE:
        print(f"POWER BREAKDOWN FAIL: classes add up to {total:.3f} mW, "
              f"{difference:+.3f} mW from the run's {top['power_mw']:.3f} mW (at most {TOLERANCE})")
        return 1
    print(f"POWER BREAKDOWN PASS: classes within {abs(difference):.4f} mW of the run's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
