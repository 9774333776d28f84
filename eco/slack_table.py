#!/usr/bin/env python3
# ============================================================================
# slack_table.py : worst slack by mode and corner, before and after an ECO
# ============================================================================
"""Print an RST table of the worst setup and hold slack of each mode and
corner from two sign-off reports (report.json), the release's and the
ECO chip's, with the change. The tables in the ECO run records are made by
this script.

Usage: slack_table.py RELEASE_REPORT ECO_REPORT
"""
import json
import re
import sys

PATTERN = re.compile(r"^(setup|hold)_slack_(func_a|func_b|shift)_(slow|typ|fast)_[0-9a-zA-Z_]+_ns$")


def slacks(path):
    """Slack figures of the report's slack check, by (kind, mode, corner)."""
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["slack"]["figures"]
    except KeyError:
        sys.exit(f"slack_table: {path} has no slack figures")
    found = {}
    for name, figure in figures.items():
        match = PATTERN.match(name)
        if match:
            found[match.groups()] = figure["value"]
    if not found:
        sys.exit(f"slack_table: {path} has no slack figure by mode and corner")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = slacks(sys.argv[1]), slacks(sys.argv[2])
    if set(before) != set(after):
        sys.exit("slack_table: the reports give different modes or corners")
    rows = []
    for mode in ("func_a", "func_b", "shift"):
        for corner in ("slow", "typ", "fast"):
            cells = [mode, corner]
            for kind in ("setup", "hold"):
                key = (kind, mode, corner)
                if key not in before:
                    sys.exit(f"slack_table: no {kind} slack for {mode} {corner}")
                cells += [f"{before[key]:+.3f}", f"{after[key]:+.3f}", f"{round(after[key] - before[key], 3) + 0.0:+.3f}"]
            rows.append(cells)
    heads = ["Mode", "Corner", "Setup rel.", "Setup ECO", "Change", "Hold rel.", "Hold ECO", "Change"]
    widths = [max(len(heads[i]), *(len(row[i]) for row in rows)) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(rule)
    print(line(heads))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main()
