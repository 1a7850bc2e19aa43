#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of a level's final netlist
# ============================================================================

import argparse
import re
import sys

SHARE_MAX = 0.25

# Kit cells end in the flavour tag. Fill, tap and decap cells have no
# function and are not counted.
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_[A-Z]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path):
    text = open(path).read()
    if "module" not in text:
        raise ValueError(f"{path} holds no module")
    flavours = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        match = KIT_CELL.match(master)
        if match:
            flavours[match[1]] = flavours.get(match[1], 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, default=SHARE_MAX)
    args = parser.parse_args()
    try:
        flavours = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: check could not run: {error}")
        sys.exit(1)
    cells = sum(flavours.values())
    if not cells:
        print(f"VT SHARE FAIL: no kit cells in {args.netlist}")
        sys.exit(1)
    share = flavours.get("SL", 0) / cells
    mix = ", ".join(f"{name} {number}" for name, number in sorted(flavours.items()))
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"VT SHARE {verdict} {args.netlist}: SLVT {100 * share:.1f}% of {cells} cells ({mix}), limit {100 * args.max:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
