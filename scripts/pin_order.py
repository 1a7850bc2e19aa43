#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order of a level from its final DEF
# ============================================================================

import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, side_of  # noqa: E402

ORDER = {"W": 1, "N": 0, "E": 1, "S": 0}


def main():
    if len(sys.argv) != 3:
        print("usage: pin_order.py FINAL_DEF OUT_CSV")
        return 2
    design = read_def(sys.argv[1])
    units = design["units"]
    rows = []
    for name, pin in design["pins"].items():
        if pin["xy"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(pin["xy"], design["die"])
        rows.append((side, pin["xy"][ORDER[side]] / units, name, pin["layer"], pin["xy"][0] / units, pin["xy"][1] / units))
    rows.sort()
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["edge", "pin", "layer", "x_um", "y_um"])
        for side, _, name, layer, x, y in rows:
            writer.writerow([side, name, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"{len(rows)} pins written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
