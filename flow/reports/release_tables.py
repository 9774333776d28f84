#!/usr/bin/env python3
# ============================================================================
# release_tables.py : power, timing and size tables of sign-off runs
# ============================================================================

"""Usage: release_tables.py [--power] LABEL LANE_REPORT TOP_REPORT [LABEL LANE_REPORT TOP_REPORT ...]

Prints three RST tables from sign-off's report.json files, a pair of columns
(lane, top) for each labelled run: power by part (the top's own figures are
the chip's less its four lanes, the macro figure), setup and hold slack by
mode and corner, and size and clock figures. With --power, for runs of the
power check alone, only the first table is printed, with the simulated time
that each figure averages over.
"""

import json
import sys

POWER = [
    ("Clock network (mW)", "clock_power_mw"),
    ("Registers (mW)", "sequential_power_mw"),
    ("Combinational (mW)", "combinational_power_mw"),
    ("SRAMs (mW)", "macro_power_mw"),
    ("Pads (mW)", "pad_power_mw"),
    ("Total (mW)", "power_mw"),
]

MODES = ["func_a", "func_b", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]

SIZES = [
    ("Synthesis cells", "synth_cells", "{:.0f}"),
    ("Placed cells", "placed_cells", "{:.0f}"),
    ("Utilisation (%)", "utilisation_pct", "{:.2f}"),
    ("Clock skew (ns)", "clock_skew_ns", "{:.3f}"),
    ("Port skew (ns)", "port_skew_ns", "{:.3f}"),
]


def figures(path):
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def value(found, key, path_label):
    if key not in found:
        sys.exit(f"release_tables: {path_label} has no figure {key}")
    return found[key]


def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    power_only = arguments[:1] == ["--power"]
    if power_only:
        arguments = arguments[1:]
    if len(arguments) == 0 or len(arguments) % 3 != 0:
        sys.exit(__doc__)
    runs = []
    for index in range(0, len(arguments), 3):
        label, lane_path, top_path = arguments[index:index + 3]
        runs.append((label, figures(lane_path), figures(top_path), lane_path, top_path))

    header = ["Figure"]
    for label, *_ in runs:
        header += [f"Lane, {label}", f"Top, {label}"]

    rows = []
    for part, key in POWER:
        row = [part]
        for _, lane, top, lane_path, top_path in runs:
            lane_value = value(lane, key, lane_path)
            top_value = value(top, key, top_path)
            if key == "macro_power_mw":
                top_text = "-"
            elif key == "power_mw":
                top_text = f"{top_value - value(top, 'macro_power_mw', top_path):.2f}"
            else:
                top_text = f"{top_value:.2f}"
            row += [f"{lane_value:.2f}", top_text]
        rows.append(row)
    row = ["Chip (mW)"]
    for _, _, top, _, top_path in runs:
        row += ["", f"{value(top, 'power_mw', top_path):.2f}"]
    rows.append(row)
    if power_only:
        row = ["Averaged over (us)"]
        for _, lane, top, lane_path, top_path in runs:
            row += [f"{value(lane, 'workload_ns', lane_path) / 1000:.1f}", f"{value(top, 'workload_ns', top_path) / 1000:.1f}"]
        rows.append(row)
    print(table([cell.replace("Top,", "Top own,") for cell in header], rows))
    if power_only:
        return
    print()

    rows = []
    for mode in MODES:
        for corner, name in CORNERS:
            for kind in ("setup", "hold"):
                row = [f"{mode} {corner} {kind} (ns)"]
                for _, lane, top, lane_path, top_path in runs:
                    key = f"{kind}_slack_{mode}_{name}_ns"
                    row += [f"{value(lane, key, lane_path):+.3f}", f"{value(top, key, top_path):+.3f}"]
                rows.append(row)
    print(table(header, rows))
    print()

    rows = []
    for label, key, form in SIZES:
        row = [label]
        for _, lane, top, lane_path, top_path in runs:
            row += [form.format(value(lane, key, lane_path)), form.format(value(top, key, top_path))]
        rows.append(row)
    print(table(header, rows))


if __name__ == "__main__":
    main(sys.argv[1:])
