#!/usr/bin/env python3
# ============================================================================
# manifest.py : list of hand-off files with their origin
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from run_names import record_name  # noqa: E402

LEVELS = ("frd_lane", "tamarin_frd")
MODES = ("func_a", "func_b", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
COLUMNS = ("file", "bytes", "sha256", "generator", "sources", "run", "commit")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_names():
    names = []
    for level in LEVELS:
        names += [f"gds/{level}.gds", f"lef/{level}.lef", f"verilog/{level}.v", f"verilog/{level}.pg.v"]
        names += [f"lib/{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
        names += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        names += [f"sdc/{level}_{mode}.sdc" for mode in MODES]
    return names


def origins(args):
    """Generator and source files of every hand-off file."""
    results = {"frd_lane": args.lane_results, "tamarin_frd": args.top_results}
    table = {
        "gds/frd_lane.gds": ("copy of the lane's final GDS (make lane-final)", [args.lane_gds]),
        "gds/tamarin_frd.gds": ("copy of the chip's sealed and filled GDS (make top-gds)",
                                [f"{args.top_results}/6_final.gds"]),
        "lef/frd_lane.lef": ("copy of the lane abstract, openroad write_abstract_lef (flow/frd_lane/views.tcl)",
                             [f"{args.lane_views}/frd_lane.lef"]),
        "lef/tamarin_frd.lef": ("openroad write_abstract_lef (flow/handoff/layout_views.tcl)",
                                [f"{args.top_results}/6_final.odb"]),
    }
    for level in LEVELS:
        signoff = f"{args.signoff}/{level}"
        table[f"verilog/{level}.v"] = ("openroad write_verilog (flow/handoff/layout_views.tcl)",
                                       [f"{results[level]}/6_final.odb"])
        table[f"verilog/{level}.pg.v"] = ("openroad write_verilog -include_pwr_gnd (flow/handoff/layout_views.tcl)",
                                          [f"{results[level]}/6_final.odb"])
        for corner in CORNERS:
            table[f"spef/{level}_{corner}.spef"] = ("copy of sign-off's extraction",
                                                    [f"{signoff}/parasitics/{corner}.spef"])
        for mode in MODES:
            table[f"sdc/{level}_{mode}.sdc"] = ("copy of the mode's constraints", [f"sdc/{level}_{mode}.sdc"])
            for corner in CORNERS:
                sources = [f"{signoff}/layout/final.v", f"{signoff}/parasitics/{corner}.spef",
                           f"sdc/{level}_{mode}.sdc"]
                if level == "tamarin_frd":
                    sources.append(f"{args.lane_views}/frd_lane_{corner.split('_')[0]}.lib")
                table[f"lib/{level}_{mode}_{corner}.lib"] = (
                    "sta write_timing_model (flow/handoff/timing_model.tcl)", sources)
    return table


def run_of(signoff, level):
    report = f"{signoff}/{level}/report.json"
    try:
        with open(report) as stream:
            verdict = json.load(stream)["verdict"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"manifest: sign-off report {report} not read: {error}")
    return f"sign-off {record_name(os.path.join(signoff, level))}, SIGNOFF {verdict}"


def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+local changes" if changes else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--lane-gds", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    root = os.path.abspath(".")
    table = origins(args)
    version = commit(root)
    runs = {level: run_of(args.signoff, level) for level in LEVELS}

    rows = []
    failed = False
    for name in expected_names():
        path = os.path.join(args.out, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        if size == 0:
            print(f"manifest: FAIL {name} is missing or empty")
            failed = True
            continue
        generator, sources = table[name]
        level = next(level for level in LEVELS if os.path.basename(name).startswith(level))
        rows.append({"file": name, "bytes": size, "sha256": sha256(path), "generator": generator,
                     "sources": " + ".join(record_name(source) for source in sources),
                     "run": runs[level], "commit": version})

    listed = set(expected_names()) | {"MANIFEST.csv", "READBACK.txt"}
    for folder, _, files in os.walk(args.out):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.out)
            if name not in listed:
                print(f"manifest: FAIL {name} is not a hand-off file")
                failed = True
    if failed:
        sys.exit(1)

    with open(os.path.join(args.out, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {args.out}/MANIFEST.csv, commit {version}")


if __name__ == "__main__":
    main()
