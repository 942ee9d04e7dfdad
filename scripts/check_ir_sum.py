#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py : static IR drop of both levels added, per rail
# ============================================================================
"""Usage: check_ir_sum.py SLICE_REPORT TOP_REPORT"""
import json
import re
import sys

LIMIT_PCT = 3.0
POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")
LEVELS = ("ischia_slice", "ischia_tl15")


def drops(path):
    """Static drop of each rail in percent, from a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {path}: cannot be read ({error})")

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"FAIL {path}: no ir check with items")

    # Items read "drop/VDD" with a text that starts with the drop in percent
    found = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"\s*(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not figure:
            sys.exit(f"FAIL {path}: item {item['name']} has no drop figure: {item.get('text')!r}")
        found[match.group(1)] = float(figure.group(1))

    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        sys.exit(f"FAIL {path}: no drop figure for {', '.join(missing)}")

    # The report's own figure is the worst rail, so it must agree with the items
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        sys.exit(f"FAIL {path}: no ir_drop_pct figure")
    if abs(worst - max(found.values())) > 0.001:
        sys.exit(f"FAIL {path}: ir_drop_pct {worst:.4f} is not the worst rail's {max(found.values()):.4f}")

    return report.get("name", "?"), report.get("verdict", "?"), found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    levels = [(path, *drops(path)) for path in sys.argv[1:]]
    # A speed grade's configurations carry the grade after the level's name,
    # and both reports must be of the same grade.
    names = tuple(name for _, name, _, _ in levels)
    grades = {name[len(level):] for name, level in zip(names, LEVELS) if name.startswith(level)}
    if len(grades) != 1 or not re.fullmatch(r"(_\w+)?", grades.pop()):
        sys.exit(f"FAIL: reports of {', '.join(names)}, {' and '.join(LEVELS)} of one grade expected in that order")

    print(f"{'level':14} {'verdict':8} {'report'}")
    for path, name, verdict, _ in levels:
        print(f"{name:14} {verdict:8} {path}")
    print()

    # Static drop is linear in current, so each level's drop at the workload's
    # power scales by 1.25, and the levels' drops add.
    header = f"{'rail':5} " + " ".join(f"{name:>13}" for _, name, _, _ in levels)
    print(f"{header} {'sum':>8} {'x1.25':>8} {'limit':>7}")
    failed = False
    for rail in RAILS:
        figures = [found[rail] for _, _, _, found in levels]
        total = sum(figures)
        scaled = POWER_SCALE * total
        row = f"{rail:5} " + " ".join(f"{value:12.4f}%" for value in figures)
        print(f"{row} {total:7.4f}% {scaled:7.4f}% {LIMIT_PCT:6.1f}%")
        if scaled > LIMIT_PCT:
            failed = True
            print(f"FAIL {rail}: {scaled:.4f}% at 1.25 times the workload's power is over {LIMIT_PCT}%")

    if failed:
        sys.exit(1)
    print(f"PASS: both rails within {LIMIT_PCT}% at 1.25 times the workload's power")


if __name__ == "__main__":
    main()
