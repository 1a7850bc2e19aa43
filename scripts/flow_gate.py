#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Layout report figures against the open items
# ============================================================================

import fnmatch
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- rules
# figure in the report, the failing test, and the sign-off key that may list it
RULES = [
    ("setup wns ss (ps)",        lambda value: value < 0, "slack:setup/func/*"),
    ("hold wns ff (ps)",         lambda value: value < 0, "slack:hold/func/*"),
    ("unconstrained endpoints",  lambda value: value > 0, "constrained"),
    ("unmatched constraints",    lambda value: value > 0, "sdc"),
    ("placement violations",     lambda value: value > 0, "placement"),
    ("unconnected supply pins",  lambda value: value > 0, "grid"),
]

# the same for a routed level's final report
ROUTED_RULES = [
    ("setup wns ss (ps)",        lambda value: value < 0, "slack:setup/func/*"),
    ("hold wns ff (ps)",         lambda value: value < 0, "slack:hold/func/*"),
    ("shift hold wns ff (ps)",   lambda value: value < 0, "slack:hold/scan_shift/*"),
    ("check violations",         lambda value: value > 0, "routing"),
    ("unrouted nets",            lambda value: value > 0, "routing"),
    ("slew violations",          lambda value: value > 0, "electrical"),
    ("load violations",          lambda value: value > 0, "electrical"),
    ("fanout violations",        lambda value: value > 0, "electrical"),
]


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, item):
    wanted = f"{level}:{item}"
    for key in keys:
        if fnmatch.fnmatchcase(wanted, key) or fnmatch.fnmatchcase(key, wanted):
            return key
        if key in (f"{level}:{item.split(':')[0].split('/')[0]}", f"{level}:*"):
            return key
    return None


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(.*?\S)\s{2,}(-?[\d.]+)\s*$", line)
        if match:
            figures[match[1]] = float(match[2])
    return figures


def unmatched_constraints(report):
    """Warnings of the level's stage logs where a constraint names nothing."""
    logs = sorted(Path(report).parent.parent.glob("logs/*.log"))
    if not logs:
        return None
    pattern = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")
    return float(sum(1 for log in logs for line in log.read_text(errors="replace").splitlines() if pattern.search(line)))


def main():
    if len(sys.argv) < 3:
        print("usage: flow_gate.py PENDING REPORT...")
        return 2
    keys = pending_keys(sys.argv[1])
    failures = 0
    # A routed level's slack is judged on its final report, since the clock
    # tree and the repairs after placement move it. A final report is one
    # that counts the router's check violations.
    finals = {report for report in sys.argv[2:] if "check violations" in read_figures(report)}
    routed = {Path(report).parts[-3] for report in finals}
    for report in sys.argv[2:]:
        level = Path(report).parts[-3]
        figures = read_figures(report)
        if "unmatched constraints" not in figures:
            count = unmatched_constraints(report)
            if count is not None:
                figures["unmatched constraints"] = count
        rules = ROUTED_RULES if report in finals else RULES
        for figure, failing, item in rules:
            if rules is RULES and level in routed and item.startswith("slack"):
                continue
            if figure not in figures:
                print(f"FAIL {level}: '{figure}' missing from {report}")
                failures += 1
                continue
            value = figures[figure]
            if not failing(value):
                print(f"pass {level}: {figure} {value:g}")
                continue
            key = listed(keys, level, item)
            if key:
                print(f"open {level}: {figure} {value:g}, listed as {key}")
            else:
                print(f"FAIL {level}: {figure} {value:g}, not listed in {sys.argv[1]}")
                failures += 1
    print(f"FLOW GATE {'FAIL' if failures else 'PASS'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
