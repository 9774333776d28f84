#!/usr/bin/env python3
# ============================================================================
# check_files.py : hand-off files, LEF and GDS read back
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from manifest import COLUMNS, LEVELS, expected_names, sha256  # noqa: E402

failures = []


def report(passed, text):
    print(f"files  {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


def port_bits(netlist):
    """Port names of a netlist's first module, one per bit."""
    bits = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits.update(f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    bits.add(match.group(5))
            elif re.match(r"\s*(wire|endmodule)\b", line) and bits:
                break
    if not bits:
        sys.exit(f"check_files: no ports read from {netlist}")
    return bits


def die_area(def_file):
    with open(def_file) as stream:
        text = stream.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        sys.exit(f"check_files: no die area read from {def_file}")
    scale = int(units.group(1))
    return tuple(int(value) / scale for value in area.groups())


def box_of(box, layout):
    box = box.to_dtype(layout.dbu)
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def labels(cell, layout, datatypes):
    found = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype in datatypes:
            found.update(shape.text.string for shape in cell.shapes(index).each(db.Shapes.STexts))
    return found


def compare_names(what, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    report(not missing and not extra,
           f"{what}: {len(found)} pin names, {len(expected)} ports in the netlist"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()
    out = args.handoff

    # Manifest
    manifest = os.path.join(out, "MANIFEST.csv")
    if not os.path.isfile(manifest):
        sys.exit(f"check_files: {manifest} is missing")
    with open(manifest, newline="") as stream:
        reader = csv.DictReader(stream)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit(f"check_files: {manifest} has columns {reader.fieldnames}")
        rows = {row["file"]: row for row in reader}
    names = expected_names()
    report(set(rows) == set(names), f"manifest lists {len(rows)} files, {len(names)} expected")
    for name in names:
        path = os.path.join(out, name)
        if name not in rows or not os.path.isfile(path) or os.path.getsize(path) == 0:
            report(False, f"{name} is missing, empty or not listed")
            continue
        row = rows[name]
        same = os.path.getsize(path) == int(row["bytes"]) and sha256(path) == row["sha256"]
        if not same:
            report(False, f"{name} differs from its manifest entry")

    # Sign-off's inputs and outputs
    inputs = {}
    for level in LEVELS:
        with open(f"{args.signoff}/{level}/report.json") as stream:
            inputs.update(json.load(stream)["inputs"])
    copies = []
    read = []
    for name in names:
        if name not in rows:
            continue
        row = rows[name]
        for source in row["sources"].split(" + "):
            if row["generator"].startswith("copy"):
                copies.append(os.path.isfile(source) and sha256(source) == row["sha256"])
                if not copies[-1]:
                    report(False, f"{name} is not a copy of {source}")
            if source in inputs:
                read.append(os.path.isfile(source) and sha256(source) == inputs[source])
                if not read[-1]:
                    report(False, f"{name}: {source} is not the file that sign-off read")
    report(all(copies), f"{sum(copies)} of {len(copies)} copies equal their sources")
    report(all(read), f"{sum(read)} of {len(read)} sources equal the files that sign-off read")
    for level in LEVELS:
        for suffix, export in (("v", "final.v"), ("pg.v", "final.pg.v")):
            path = f"{out}/verilog/{level}.{suffix}"
            if os.path.isfile(path):
                same = sha256(path) == sha256(f"{args.signoff}/{level}/layout/{export}")
                report(same, f"verilog/{level}.{suffix} equals sign-off's layout/{export}")

    # LEF and GDS in KLayout
    for level in LEVELS:
        outline = die_area(f"{args.signoff}/{level}/layout/final.def")
        ports = port_bits(f"{out}/verilog/{level}.pg.v")

        layout = db.Layout()
        layout.read(f"{out}/gds/{level}.gds")
        tops = [cell.name for cell in layout.top_cells()]
        report(tops == [level], f"gds/{level}.gds top cells {tops}")
        if tops == [level]:
            cell = layout.top_cell()
            box = box_of(cell.bbox(), layout)
            report(box == outline, f"gds/{level}.gds outline {box}, die area {outline}")
            compare_names(f"gds/{level}.gds", labels(cell, layout, {25}), ports)

        options = db.LoadLayoutOptions()
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"
        options.lefdef_config.produce_obstructions = False
        layout = db.Layout()
        layout.read(f"{out}/lef/{level}.lef", options)
        cells = [cell.name for cell in layout.each_cell()]
        report(cells == [level], f"lef/{level}.lef macros {cells}")
        if cells == [level]:
            cell = layout.cell(level)
            outline_layer = layout.find_layer(1, 0)
            box = box_of(cell.bbox_per_layer(outline_layer), layout) if outline_layer is not None else None
            report(box == outline, f"lef/{level}.lef outline {box}, die area {outline}")
            pin_labels = set()
            for index in layout.layer_indexes():
                if layout.get_info(index).name.endswith(".LABEL"):
                    pin_labels.update(shape.text.string for shape in cell.shapes(index).each(db.Shapes.STexts))
            compare_names(f"lef/{level}.lef", pin_labels, ports)

    print(f"files  verdict {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
