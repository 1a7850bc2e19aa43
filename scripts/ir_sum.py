#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels added per rail
# ============================================================================

import json
import re
import sys

LIMIT_PCT = 3.0


def drops(path):
    """Drop in percent of each rail, from a sign-off report's ir check."""
    report = json.load(open(path))
    checks = report["checks"]
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run")
    found = {}
    for item in check["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if not match or not value:
            raise ValueError(f"{path}: cannot read ir item {item['name']}: {item['text']}")
        found[match[1]] = float(value[1])
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TILE_REPORT TOP_REPORT")
        return 2
    try:
        tile, top = drops(sys.argv[1]), drops(sys.argv[2])
    except (OSError, KeyError, ValueError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1
    failures = 0
    for rail in sorted(set(tile) | set(top)):
        if rail not in tile or rail not in top:
            print(f"FAIL {rail}: drop missing at one level")
            failures += 1
            continue
        total = tile[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {rail}: tile {tile[rail]:.3f} % + top {top[rail]:.3f} % = {total:.3f} % (at most {LIMIT_PCT})")
    print(f"IR SUM {'FAIL' if failures else 'PASS'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
