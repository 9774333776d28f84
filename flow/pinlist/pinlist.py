#!/usr/bin/env python3
# ============================================================================
# pinlist.py : chip pin list from the final DEF
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from run_names import record_name  # noqa: E402

MODES = ("func_a", "func_b", "shift")
SIDES = ("south", "east", "north", "west")
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
NUMBER_WORDS = {
    "one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6,
    "seven": 7, "eight": 8, "nine": 9, "ten": 10, "twelve": 12,
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def stop(text):
    print(f"FAIL {text}")
    print("pinlist: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pad cell sizes
# ----------------------------------------------------------------------------

def read_cell_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        stop(f"no cell sizes in {lef_path}")
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(def_path, sizes):
    with open(def_path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        stop(f"{def_path}: no UNITS or DIEAREA line")
    unit = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / unit
    die_height = (int(die.group(4)) - int(die.group(2))) / unit

    cells = {}
    bond_pads = {}
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for item in def_section(text, "COMPONENTS"):
        match = placement.match(item)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("bondpad"):
            bond_pads[name] = (master, int(x) / unit, int(y) / unit)
        elif master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner" \
                or master.startswith("sg13g2_Filler"):
            if master not in sizes:
                stop(f"no size for pad cell {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name] = {
                "master": master, "x": int(x) / unit, "y": int(y) / unit,
                "width": width, "height": height,
            }

    ports = {}
    for item in def_section(text, "PINS"):
        match = re.match(r"^- (\S+) .*?\+ DIRECTION (\S+)(?: .*?\+ USE (\S+))?", item, re.S)
        if not match:
            stop(f"PINS entry not read: {item[:60]}")
        name, direction, use = match.groups()
        if use in ("POWER", "GROUND"):
            continue
        ports[name] = direction

    port_pads = defaultdict(list)
    pad_ports = defaultdict(list)
    for section in ("SPECIALNETS", "NETS"):
        for item in def_section(text, section):
            pins = re.findall(r"\( PIN (\S+) \)", item)
            if not pins:
                continue
            pads = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)
                    if pin == "pad" and inst in cells]
            for port in pins:
                for pad in pads:
                    port_pads[port].append(pad)
                    pad_ports[pad].append(port)

    return {
        "width": die_width, "height": die_height, "cells": cells,
        "bond_pads": bond_pads, "ports": ports,
        "port_pads": port_pads, "pad_ports": pad_ports,
    }


def place_cell(cell, die_width, die_height):
    centre_x = cell["x"] + cell["width"] / 2
    centre_y = cell["y"] + cell["height"] / 2
    distances = {
        "south": centre_y, "north": die_height - centre_y,
        "west": centre_x, "east": die_width - centre_x,
    }
    side = min(distances, key=distances.get)
    along = centre_x if side in ("south", "north") else centre_y
    if side in ("south", "north"):
        start, end = cell["x"], cell["x"] + cell["width"]
    else:
        start, end = cell["y"], cell["y"] + cell["height"]
    return side, along, start, end


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

def simple_table(lines, start):
    border = start
    while border < len(lines) and not re.match(r"^=+( +=+)+\s*$", lines[border]):
        border += 1
    if border >= len(lines):
        return None, start
    spans = [match.span() for match in re.finditer(r"=+", lines[border])]

    def cells(line):
        padded = line.ljust(spans[-1][1])
        row = [padded[begin:(spans[k + 1][0] if k + 1 < len(spans) else len(padded))].strip()
               for k, (begin, _) in enumerate(spans)]
        return row

    header = cells(lines[border + 1])
    rows = []
    index = border + 3
    while index < len(lines) and not re.match(r"^=+( +=+)+\s*$", lines[index]):
        row = cells(lines[index])
        if row[0]:
            rows.append(row)
        elif rows and any(row):
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        index += 1
    return (header, rows), index + 1


def expand_port(text):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if re.fullmatch(r"\w+", text):
        return [text]
    stop(f"pin name not read from the pin table: {text}")


def read_edges(text):
    allowed = []
    for part in [part.strip() for part in text.split(",")]:
        match = re.fullmatch(r"(north|south|east|west)", part)
        if match:
            allowed.append((match.group(1), None))
            continue
        match = re.fullmatch(r"(north|south|east|west) of (north|south|east|west)", part)
        if match:
            allowed.append((match.group(2), match.group(1)))
            continue
        match = re.fullmatch(r"(north|south|east|west) centre", part)
        if match:
            allowed.append((match.group(1), "centre"))
            continue
        stop(f"edge not read from the pin table: {part}")
    return allowed


def read_specification(doc_dir):
    with open(os.path.join(doc_dir, "interface.rst")) as handle:
        interface = handle.read()
    lines = interface.splitlines()
    try:
        start = lines.index("1 Pins")
    except ValueError:
        stop("interface.rst has no section 1 Pins")
    table, end = simple_table(lines, start)
    if not table or [cell.lower() for cell in table[0]] != ["pin", "dir", "edge", "timing"]:
        stop("interface.rst section 1 has no Pin, Dir, Edge, Timing table")

    pins = {}
    groups = []
    for name, direction, edge, timing in table[1]:
        if direction not in ("in", "out"):
            stop(f"direction not read from the pin table: {name} {direction}")
        bits = expand_port(name)
        groups.append((name, timing))
        for bit in bits:
            if bit in pins:
                stop(f"{bit} appears twice in the pin table")
            pins[bit] = {"direction": direction, "edges": read_edges(edge),
                         "edge_text": edge, "group": name}

    rest = " ".join(lines[end:])
    cell_match = re.search(r"every output an? (\d+) mA output pad cell",
                           re.sub(r"\s+", " ", interface))
    if not cell_match:
        stop("interface.rst does not name the output pad cell")
    output_current = int(cell_match.group(1))

    counts = set()
    with open(os.path.join(doc_dir, "specification.rst")) as handle:
        specification = handle.read()
    for text in (rest, specification):
        for word in re.findall(r"(\w+) pads each of VDD, VSS, IOVDD and IOVSS",
                               re.sub(r"\s+", " ", text)):
            if word.lower() not in NUMBER_WORDS:
                stop(f"supply pad count not read: {word}")
            counts.add(NUMBER_WORDS[word.lower()])
    if len(counts) != 1:
        stop(f"the documents give {len(counts)} different supply pad counts")

    return {"pins": pins, "groups": groups, "output_current": output_current,
            "output_cell": f"sg13g2_IOPadOut{output_current}mA", "supply_count": counts.pop()}


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_constraints(sdc_dir, ports):
    tclsh = shutil.which("tclsh")
    if not tclsh:
        stop("tclsh not found")
    reader = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_ports.tcl")
    constraints = {}
    for mode in MODES:
        path = os.path.join(sdc_dir, f"tamarin_frd_{mode}.sdc")
        if not os.path.isfile(path):
            stop(f"no mode file {path}")
        result = subprocess.run([tclsh, reader, path], capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            stop(f"{path} not read: {result.stderr.strip()}")
        records = defaultdict(list)
        for line in result.stdout.splitlines():
            kind, pattern, *values = line.split("\t")
            if pattern == "@inputs":
                matched = [port for port, direction in ports.items() if direction == "INPUT"]
            elif pattern == "@outputs":
                matched = [port for port, direction in ports.items() if direction == "OUTPUT"]
            else:
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                matched = [port for port in ports if re.fullmatch(expression, port)]
            if not matched:
                fail(f"{mode}: {kind} names port {pattern}, which the DEF does not have")
            for port in matched:
                records[port].append((kind, *values))
        constraints[mode] = records
    return constraints


def number(text):
    return f"{float(text):g}"


def describe(records):
    parts = []
    delays = defaultdict(dict)
    for record in records:
        kind = record[0]
        if kind == "clock":
            parts.append(f"clock {record[1]}, {number(record[2])} ns")
        elif kind == "generated":
            parts.append(f"generated clock {record[1]}")
        elif kind == "case":
            parts.append(f"held at {record[1]}")
        elif kind in ("input", "output"):
            clock, edge, bound, value = record[1:]
            delays[(kind, clock, edge)][bound] = value
        elif kind == "max_delay":
            parts.append(f"max delay {number(record[1])} ns")
        elif kind == "false_path":
            parts.append("no hold check" if record[1] == "hold" else "false path")

    merged = defaultdict(list)
    for (kind, clock, edge), bounds in delays.items():
        window = f"{number(bounds.get('min', 'nan'))} / {number(bounds.get('max', 'nan'))}"
        merged[(kind, clock, window)].append(edge)
    for (kind, clock, window), edges in merged.items():
        marks = "".join(edge[0] for edge in sorted(edges, key=["rise", "fall"].index))
        parts.insert(0, f"{clock} {marks} {window}")
    return ", ".join(parts) if parts else "none"


def board(records):
    for record in records:
        if record[0] == "load":
            return f"{number(record[1])} pF"
        if record[0] == "drive":
            return record[1]
    return "none"


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    out = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
           border]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(border)
    return "\n".join(out)


def bus_name(ports):
    buses = defaultdict(list)
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(port)
    names = []
    for bus, bits in buses.items():
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in reversed(runs):
            names.append(f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]")
    return ", ".join(names + singles)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="tamarin_frd pin list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--doc-dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        stop(f"no DEF at {args.def_path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        stop("PDK_ROOT is not set")
    sizes = read_cell_sizes(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"))
    pad_width = sizes["sg13g2_IOPadIn"][0]

    layout = read_def(args.def_path, sizes)
    specification = read_specification(args.doc_dir)
    constraints = read_constraints(args.sdc_dir, layout["ports"])
    width, height = layout["width"], layout["height"]

    # Pads by edge
    pads = []
    corners = []
    for name, cell in layout["cells"].items():
        if cell["master"] == "sg13g2_Corner":
            centre_x = cell["x"] + cell["width"] / 2
            centre_y = cell["y"] + cell["height"] / 2
            corners.append(("south" if centre_y < height / 2 else "north",
                            cell["x"], cell["x"] + cell["width"]))
            corners.append(("west" if centre_x < width / 2 else "east",
                            cell["y"], cell["y"] + cell["height"]))
        if not cell["master"].startswith("sg13g2_IOPad"):
            continue
        side, along, start, end = place_cell(cell, width, height)
        bond = layout["bond_pads"].get(f"IO_BOND_{name}")
        if not bond:
            fail(f"{name}: no bond pad")
            bond_x, bond_y = float("nan"), float("nan")
        else:
            size = re.fullmatch(r"bondpad_(\d+)x(\d+)", bond[0])
            if not size:
                stop(f"bond pad size not read from {bond[0]}")
            bond_x = bond[1] + int(size.group(1)) / 2
            bond_y = bond[2] + int(size.group(2)) / 2
            bond_along = bond_x if side in ("south", "north") else bond_y
            if not start <= bond_along <= end:
                fail(f"{name}: bond pad at {bond_along:.1f} um lies outside its cell ({start:.1f} to {end:.1f})")
        pads.append({"name": name, "master": cell["master"], "side": side, "along": along,
                     "start": start, "end": end, "x": bond_x, "y": bond_y})
    if not pads:
        stop("the DEF holds no pad cells")

    # Signal pads against the pin table
    pins = specification["pins"]
    port_side = {}
    for port in sorted(layout["ports"]):
        if port not in pins:
            fail(f"{port}: pad in the DEF, not in the specification's pin table")
    for port, pin in sorted(pins.items()):
        if port not in layout["ports"]:
            fail(f"{port}: pad missing, the DEF has no such port")
            continue
        expected = "INPUT" if pin["direction"] == "in" else "OUTPUT"
        if layout["ports"][port] != expected:
            fail(f"{port}: direction {layout['ports'][port]}, specification {pin['direction']}")
        reached = layout["port_pads"].get(port, [])
        if not reached:
            fail(f"{port}: pad missing, no pad cell reaches the port")
            continue
        if len(reached) > 1:
            fail(f"{port}: reaches {len(reached)} pad cells, one expected")
            continue
        pad = next(pad for pad in pads if pad["name"] == reached[0])
        cell = "sg13g2_IOPadIn" if pin["direction"] == "in" else specification["output_cell"]
        if pad["master"] != cell:
            fail(f"{port}: pad cell {pad['master']}, specification {cell}")
        # A centre pad must lie in the middle third of its edge
        length = width if pad["side"] in ("south", "north") else height
        placed = False
        for side, part in pin["edges"]:
            if side != pad["side"]:
                continue
            if part is None \
                    or (part in ("west", "south") and pad["along"] < length / 2) \
                    or (part in ("east", "north") and pad["along"] > length / 2) \
                    or (part == "centre" and abs(pad["along"] - length / 2) <= length / 6):
                placed = True
        if not placed:
            fail(f"{port}: pad on the {pad['side']} edge at {pad['along']:.1f} um, "
                 f"specification {pin['edge_text']}")
        port_side[port] = pad
        pad["port"] = port

    for pad in pads:
        if pad["master"] in SUPPLY_NETS:
            pad["net"] = SUPPLY_NETS[pad["master"]]
        elif "port" not in pad:
            fail(f"{pad['name']}: signal pad that reaches no port of the pin table")
            pad["port"] = "-"

    # Supply pads
    supply_count = defaultdict(int)
    for pad in pads:
        if "net" in pad:
            supply_count[pad["net"]] += 1
    for net in SUPPLY_NETS.values():
        if supply_count[net] != specification["supply_count"]:
            fail(f"{net}: {supply_count[net]} pads, specification {specification['supply_count']}")

    # Ring capacity
    slot_pitch = pad_width + sizes["sg13g2_Filler200"][0]
    free_slots = {}
    widest_gap = {}
    for side in SIDES:
        spans = sorted((pad["start"], pad["end"]) for pad in pads if pad["side"] == side)
        ends = sorted((start, end) for corner_side, start, end in corners if corner_side == side)
        row_start = min(end for _, end in ends) if ends else 0.0
        length = width if side in ("south", "north") else height
        row_end = max(start for start, _ in ends) if ends else length
        if len(ends) != 2:
            fail(f"{side} edge: {len(ends)} corner cells, two expected")
        edges = [row_start] + [value for span in spans for value in span] + [row_end]
        gaps = [edges[k + 1] - edges[k] for k in range(0, len(edges), 2)]
        if min(gaps) < 0:
            fail(f"{side} edge: pad or corner cells overlap by {-min(gaps):.1f} um")
        widest_gap[side] = max(gaps)
        free_slots[side] = sum(max(0, math.floor((gap - sizes["sg13g2_Filler200"][0]) / slot_pitch))
                               for gap in gaps)

    tx_data = {port for port, records in constraints["func_a"].items()
               if any(record[0] == "output" and record[1] == "tx_clk" for record in records)}

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------

    def_name = record_name(args.def_path)
    lines = [
        ".. " + "=" * 75,
        ".. pinlist.rst : chip pads, positions and pin timing",
        ".. " + "=" * 75,
        "",
        ".. Generated by flow/pinlist/pinlist.py (make pinlist). Do not edit.",
        "",
        "=" * 20,
        "tamarin-frd pin list",
        "=" * 20,
        "",
    ]

    def paragraph(text):
        lines.append(textwrap.fill(" ".join(text.split()), 76))
        lines.append("")

    def table(header, rows):
        lines.append(rst_table(header, rows))
        lines.append("")

    lines += [heading("1 Pad ring", "="), ""]
    paragraph(f"""
        The die is {width:,.0f} x {height:,.0f} um. Its ring holds {len(pads)} pads of
        {pad_width:g} x {sizes['sg13g2_IOPadIn'][1]:g} um between four corner cells,
        each pad with its bond pad between it and the die edge. This list is
        generated by flow/pinlist/pinlist.py from the final DEF ({def_name}) of
        the run named below, from the constraints of the three modes
        (sdc/tamarin_frd_func_a.sdc, tamarin_frd_func_b.sdc and tamarin_frd_shift.sdc),
        and from the pin table of the interface document.""")
    paragraph(f"Run: {args.run}.")
    paragraph(f"""
        The pads on each edge are counted below. The widest gap is the
        largest space in um between two neighbouring pad or corner cells of the
        row, and a free slot is room for one more pad with a filler on either
        side ({pad_width + 2 * sizes['sg13g2_Filler200'][0]:g} um).""")
    rows = []
    for side in SIDES:
        on_side = [pad for pad in pads if pad["side"] == side]

        def count(predicate):
            return sum(1 for pad in on_side if predicate(pad))

        rows.append([side, len(on_side),
                     count(lambda pad: pins.get(pad.get("port"), {}).get("direction") == "in"),
                     count(lambda pad: pins.get(pad.get("port"), {}).get("direction") == "out"),
                     count(lambda pad: pad.get("net") == "VDD"),
                     count(lambda pad: pad.get("net") == "VSS"),
                     count(lambda pad: pad.get("net") == "IOVDD"),
                     count(lambda pad: pad.get("net") == "IOVSS"),
                     f"{widest_gap[side]:.1f}", free_slots[side]])
    table(["Edge", "Pads", "Inputs", "Outputs", "VDD", "VSS", "IOVDD", "IOVSS", "Widest gap",
           "Free slots"], rows)

    lines += [heading("2 Pads", "="), ""]
    paragraph("""
        Every pad is listed below, edge by edge, from the west end of the
        south and north edges and from the south end of the east and west
        edges. The position is the centre of the bond pad in um from the die's
        south-west corner. A signal pad's pad side is supplied from IOVDD and
        IOVSS and its core side from VDD and VSS.""")
    rows = []
    for side in SIDES:
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for place, pad in enumerate(on_side, 1):
            if "net" in pad:
                name, direction, domain = pad["net"], "supply", pad["net"]
            else:
                name = pad["port"]
                direction = pins[name]["direction"] if name in pins else "-"
                domain = "IOVDD"
            rows.append([side, place, name, direction, pad["master"],
                         f"{pad['x']:.1f}", f"{pad['y']:.1f}", domain, pad["name"]])
    table(["Edge", "No.", "Pad", "Dir", "Cell", "x", "y", "Domain", "Instance"], rows)

    lines += [heading("3 Pin timing", "="), ""]
    paragraph("""
        The constraints of each mode at the signal pads are listed below. An
        entry names the clock and its edges (r rising, f falling) and gives
        the minimum and maximum input or output delay in ns. Inputs are driven
        by the cell named in the last column, and outputs carry the load given
        there.""")
    groups = defaultdict(list)
    for port in sorted(pins):
        if port not in port_side:
            continue
        key = (pins[port]["direction"],
               tuple(describe(constraints[mode].get(port, [])) for mode in MODES),
               tuple(board(constraints[mode].get(port, [])) for mode in MODES),
               pins[port]["group"])
        groups[key].append(port)
    order = [name for name, _ in specification["groups"]]
    rows = []
    for (direction, timing, loads, _), ports in sorted(groups.items(),
                                                       key=lambda item: order.index(item[0][3])):
        sides = sorted({port_side[port]["side"] for port in ports}, key=SIDES.index)
        load = loads[0] if len(set(loads)) == 1 else " / ".join(loads)
        rows.append([bus_name(ports), direction, ", ".join(sides), *timing, load])
    table(["Pins", "Dir", "Edge", "func_a", "func_b", "shift", "Load or drive"], rows)
    paragraph("""
        The timing that the specification gives for each pin (interface
        document, section 1) is repeated below. An RX input's maximum
        delay is half an rx_clk period less the time for which the data is
        valid before the next edge, and its minimum delay is the time for
        which it stays valid after the edge. A TX output's delays give its
        valid time on either side of each tx_clk edge. MISO leaves on the
        falling edge of SCK and its maximum delay is counted to the next
        rising edge, half an SCK period later. The documents give no pin
        timing for shift mode, so that column comes from its mode file
        alone.""")
    table(["Pins", "Specification"], [[name, timing] for name, timing in specification["groups"]])

    lines += [heading("4 IO supply", "="), ""]
    paragraph(f"""
        The {specification['output_current']} mA output drivers and the IO supply pads
        are counted by edge below. The TX data outputs are those timed against
        tx_clk, and all of them switch on the same launch edge. The
        specification gives the ratio of drivers to IO supply pairs and its
        ground-bounce estimate in section 9 (Power).""")
    rows = []
    for side in SIDES:
        on_side = [pad for pad in pads if pad["side"] == side]
        drivers = [pad for pad in on_side if pad["master"] == specification["output_cell"]]
        data = [pad for pad in drivers if pad.get("port") in tx_data]
        pairs = min(sum(1 for pad in on_side if pad.get("net") == net) for net in ("IOVDD", "IOVSS"))
        ratio = "-" if not drivers else (f"{len(drivers) / pairs:.2f}" if pairs else "no pair")
        rows.append([side, len(drivers), len(data), pairs, ratio])
    all_drivers = sum(row[1] for row in rows)
    all_pairs = min(supply_count["IOVDD"], supply_count["IOVSS"])
    rows.append(["chip", all_drivers, sum(row[2] for row in rows), all_pairs,
                 f"{all_drivers / all_pairs:.2f}" if all_pairs else "no pair"])
    table(["Edge", "Drivers", "TX data", "IO pairs", "Drivers per pair"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    print(f"pinlist: {len(pads)} pads, {len(port_side)} signal pins, "
          f"{len(failures)} disagreements, written to {args.out}")
    if failures:
        print("pinlist: FAIL")
        sys.exit(1)
    print("pinlist: PASS")


if __name__ == "__main__":
    main()
