#!/usr/bin/env python3
# ============================================================================
# window_config.py : power configurations of the workload's windows
# ============================================================================

"""Writes a sign-off configuration that measures power alone.

    window_config.py OUT LEVEL WINDOW SRAM [LANE_REPORT]

LEVEL is frd_lane or tamarin_frd, WINDOW run, frames or readback, and SRAM
full (the generated SRAM values) or timer (the timer's own figure, as
release 2.0 was signed off). At the top, LANE_REPORT is the lane's report.json
for the same window and SRAM setting, whose power_mw each lane then counts.
"""

import json
import sys
import tomllib

LEVELS = ("frd_lane", "tamarin_frd")
WINDOWS = ("run", "frames", "readback")
SRAMS = ("full", "timer")


def fail(message):
    sys.exit(f"window_config: {message}")


def window_power(window):
    path = f"signoff/frd_lane.power_{window}.toml"
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle)["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read [power] of {path}: {error}")
    if window != "run" and not ("from_ns" in power and "to_ns" in power):
        fail(f"{path} gives no window")
    return path, power


def lane_figure(report):
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"no power_mw in {report}: {error}")


def main():
    if len(sys.argv) not in (5, 6):
        fail(__doc__.strip().splitlines()[2].strip())
    out, level, window, sram = sys.argv[1:5]
    if level not in LEVELS or window not in WINDOWS or sram not in SRAMS:
        fail(f"unknown level, window or SRAM setting: {level} {window} {sram}")
    path, power = window_power(window)

    includes = [f"signoff/{level}.common.toml"]
    lines = [f"# {level} power, window {window}, SRAMs {sram} (written by flow/reports/window_config.py)", ""]
    table = []
    if level == "frd_lane" and sram == "full":
        includes.append(path)
    else:
        for key in ("from_ns", "to_ns"):
            if key in power:
                table.append(f"{key} = {power[key]}")
    if level == "tamarin_frd":
        if len(sys.argv) != 6:
            fail("the top needs the lane's report of the same window")
        table.append(f"macro_mw.frd_lane = {lane_figure(sys.argv[5]):.6f}")

    lines.append("include = [" + ", ".join(f'"{name}"' for name in includes) + "]")
    if table:
        lines += ["", "[power]"] + table
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
