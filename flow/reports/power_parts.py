#!/usr/bin/env python3
# ============================================================================
# power_parts.py : sign-off power by part, lane and top
# ============================================================================

"""Usage: power_parts.py LABEL LANE_REPORT TOP_REPORT [LABEL LANE_REPORT TOP_REPORT ...]

Prints an RST table of sign-off power by part (mW) for the lane and the top's
own logic, one pair of columns for each labelled run. The top's own figures
are the chip's less its four lanes (the macro figure).
"""

import json
import sys

PARTS = [
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("Pads", "pad_power_mw"),
    ("Total", "power_mw"),
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    found = report.get("figures", {})
    missing = [key for _, key in PARTS if key not in found]
    if missing:
        sys.exit(f"power_parts: {path} has no {', '.join(missing)}")
    return found


def main(arguments):
    if len(arguments) == 0 or len(arguments) % 3 != 0:
        sys.exit(__doc__)
    runs = []
    for index in range(0, len(arguments), 3):
        label, lane_path, top_path = arguments[index:index + 3]
        runs.append((label, figures(lane_path), figures(top_path)))

    header = ["Part"]
    for label, _, _ in runs:
        header += [f"Lane, {label}", f"Top own, {label}"]
    rows = []
    for part, key in PARTS:
        row = [part]
        for _, lane, top in runs:
            lane_value = lane[key]
            if key == "macro_power_mw":
                top_value = None
            elif key == "power_mw":
                top_value = top[key] - top["macro_power_mw"]
            else:
                top_value = top[key]
            row += [f"{lane_value:.2f}", "-" if top_value is None else f"{top_value:.2f}"]
        rows.append(row)
    chip = ["Chip"]
    for _, lane, top in runs:
        chip += ["", f"{top['power_mw']:.2f}"]
    rows.append(chip)

    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
