#!/usr/bin/env python3
# ============================================================================
# sram_power.py : lane SRAM power counted in full
# ============================================================================
#
# sram_power.py LOG [--out DIR] [--compare DIR] [--table FILE]
#               [--lib MASTER=FILE ...] [--agree MASTER=FILE ...]
#               [--evidence ACTIVITY INSTANCES]

# The timer evaluates a clock-pin group's when condition as if its pins were
# independent, while the RTL drives A_MEN and A_REN (B_MEN and B_WEN) of the
# 2P macro from one net. Each master gets the full count less the timer's
# product-rule share, so that sign-off's macro_mw adds only what is missing.

import argparse
import math
import os
import re
import sys
import tomllib

LANE = "u_lane0"
MASTERS = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": ["A"],
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ["A", "B"],
}
INSTANCES = {
    "u_sram_coef.u_macro": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_sram_tone.u_macro": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_sram_track.u_macro": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
CORNER = "typ_1p20V_25C"
WINDOWS = ("frames", "readback")
FILES = {
    "run": "frd_lane.power_run.toml",
    "frames": "frd_lane.power_frames.toml",
    "readback": "frd_lane.power_readback.toml",
}
TITLES = {
    "run": "SRAM power added on the whole workload run",
    "frames": "SRAM power added over the traffic window",
    "readback": "SRAM power added over the read-back window",
}
DIGITS = 5


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                # Some views leave out the semicolon, so a value is one token
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                depth = 1
                position += 1
                items = [""]
                while depth:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    if depth and token == ",":
                        items.append("")
                    elif depth:
                        items[-1] += token.strip('"')
                    position += 1
                items = [item for item in items if item]
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, items))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(items)
            else:
                raise Failure(f"{path}: unparsed Liberty near '{name} {tokens[position]}'")
        return group

    root = parse_group("file", [])
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def scalar_energy(path, pin, power):
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = power.find(kind)
        if len(tables) != 1:
            raise Failure(f"{path}: pin {pin}: internal_power without one {kind}")
        values = tables[0].complex.get("values", [])
        numbers = [float(value) for row in values for item in row for value in item.split(",")]
        if len(numbers) != 1:
            raise Failure(f"{path}: pin {pin}: {kind} is not a scalar")
        if numbers[0] < 0.0:
            raise Failure(f"{path}: pin {pin}: negative {kind} {numbers[0]}")
        energy += numbers[0]
    return energy


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def pin_groups(path, master):
    """Internal power of each pin: list of (when, rise + fall energy in pJ)."""
    library = parse_liberty(path)
    if library.args != [f"{master}_{CORNER}"]:
        raise Failure(f"{path}: library {' '.join(library.args)} is not the {CORNER} view of {master}")
    cells = [cell for cell in library.find("cell") if cell.args == [master]]
    if len(cells) != 1:
        found = [cell.args[0] for cell in library.find("cell")]
        raise Failure(f"{path}: no cell {master} (cells {', '.join(found)})")
    if "1e-12 * J/toggle" not in open(path).read():
        raise Failure(f"{path}: internal power is not in pJ per toggle")
    pins = {}
    containers = [cells[0]] + cells[0].find("bus")
    for container in containers:
        for pin in container.find("pin"):
            for name in expand(pin.args[0]):
                for power in pin.find("internal_power"):
                    when = power.attributes.get("when", "")
                    pins.setdefault(name, []).append((when, scalar_energy(path, name, power)))
    return pins


# ----------------------------------------------------------------------------
# When conditions
# ----------------------------------------------------------------------------

def when_tree(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()*+']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"when '{text}': unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token or ""):
            node = ("pin", token)
        else:
            raise Failure(f"when '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"when '{text}': trailing '{' '.join(tokens[position:])}'")
    return tree


def when_value(tree, levels):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in levels:
            raise Failure(f"when condition names pin {tree[1]}, which has no level")
        return levels[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - when_value(tree[1], levels)
    first, second = when_value(tree[1], levels), when_value(tree[2], levels)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def when_duty(tree, duty):
    """Probability of a condition with every pin independent, as the timer takes it."""
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in duty:
            raise Failure(f"when condition names pin {tree[1]}, which has no activity")
        return duty[tree[1]]
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - when_duty(tree[1], duty)
    first, second = when_duty(tree[1], duty), when_duty(tree[2], duty)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first + second - 2.0 * first * second


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(when_pins(branch) for branch in tree[1:]))


# ----------------------------------------------------------------------------
# Clock-pin energy table
# ----------------------------------------------------------------------------

def state_pins(port):
    return [f"{port}_MEN", f"{port}_WEN", f"{port}_REN"]


def state_levels(port, state):
    men, wen, ren = state_pins(port)
    return {men: (state >> 2) & 1, wen: (state >> 1) & 1, ren: state & 1}


def clock_table(path, master, pins):
    """Per port: (energy of each state {MEN,WEN,REN}, [(when tree, energy)])."""
    table = {}
    for port in MASTERS[master]:
        clock = f"{port}_CLK"
        groups = pins.get(clock, [])
        if len(groups) != 8:
            raise Failure(f"{path}: {master} pin {clock} has {len(groups)} when groups, expected 8")
        trees = []
        owner = [None] * 8
        for when, energy in groups:
            if not when:
                raise Failure(f"{path}: {master} pin {clock} has a group without a when condition")
            tree = when_tree(when)
            if not when_pins(tree) <= set(state_pins(port)):
                raise Failure(f"{path}: {master} pin {clock} group '{when}' names pins outside {state_pins(port)}")
            for state in range(8):
                if when_value(tree, state_levels(port, state)):
                    if owner[state] is not None:
                        raise Failure(f"{path}: {master} pin {clock}: groups '{owner[state]}' and '{when}' "
                                      f"both hold in state {state:03b}")
                    owner[state] = when
            trees.append((when, tree, energy))
        missing = [f"{state:03b}" for state in range(8) if owner[state] is None]
        if missing:
            raise Failure(f"{path}: {master} pin {clock}: no when group for states {', '.join(missing)} "
                          f"(bits {'/'.join(state_pins(port))})")
        energies = [next(energy for when, tree, energy in trees if when_value(tree, state_levels(port, state)))
                    for state in range(8)]
        # Reads and writes cost energy, the idle state none
        men, wen, ren = 0b100, 0b010, 0b001
        if not (energies[men | ren] > 1.0 and energies[men | wen] > 1.0 and energies[0] == 0.0):
            raise Failure(f"{path}: {master} pin {clock}: read {energies[men | ren]} pJ, "
                          f"write {energies[men | wen]} pJ, idle {energies[0]} pJ")
        table[port] = (energies, trees)
    return table


def check_masters(tables):
    one = tables["RM_IHPSG13_1P_256x48_c2_bm_bist"]["A"][0]
    two = tables["RM_IHPSG13_2P_256x32_c2_bm_bist"]["A"][0]
    for state, what in ((0b101, "read"), (0b110, "write")):
        if not one[state] > two[state]:
            raise Failure(f"{what} energy of the 256x48 1P macro ({one[state]} pJ) is not above the "
                          f"256x32 2P macro's ({two[state]} pJ): energy tables do not match their masters")


def load_tables(libraries):
    tables = {}
    pins = {}
    for master in MASTERS:
        path = libraries[master]
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty view {path}")
        pins[master] = pin_groups(path, master)
        tables[master] = clock_table(path, master, pins[master])
    check_masters(tables)
    return tables, pins


def check_agree(tables, agree):
    for master, path in agree.items():
        other = clock_table(path, master, pin_groups(path, master))
        for port in MASTERS[master]:
            if other[port][0] != tables[master][port][0]:
                raise Failure(f"{path}: clock-pin energies of {master} port {port} differ from the kit's "
                              f"typical view: {other[port][0]} against {tables[master][port][0]}")


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def read_log(path):
    ports = {}
    clocks = {}
    phases = {}
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("SRAM_PORT|"):
            fields = line.split("|")
            if len(fields) != 17:
                raise Failure(f"unparsed line: {line}")
            _, scope, master, port, window, start, end, unknown = fields[:8]
            match = re.search(r"\.dut\.(u_lane\d)\.(u_sram_\w+\.u_macro)\.u_count_[ab]$", scope)
            if not match:
                raise Failure(f"unparsed scope: {scope}")
            counts = [int(field) for field in fields[8:]]
            key = (match.group(1), match.group(2), port, window)
            if key in ports:
                raise Failure(f"repeated row for {key}")
            ports[key] = {"master": master, "from": float(start), "to": float(end),
                          "unknown": int(unknown), "edges": counts[0], "states": counts[1:]}
        elif line.startswith("SRAM_CLOCK|"):
            fields = line.split("|")
            if len(fields) != 8:
                raise Failure(f"unparsed line: {line}")
            _, scope, window, start, end, period, cycles, samples = fields
            match = re.search(r"\.dut\.(u_lane\d)\.u_clock_count$", scope)
            if not match:
                raise Failure(f"unparsed scope: {scope}")
            clocks[(match.group(1), window)] = {"from": float(start), "to": float(end), "period": float(period),
                                                "cycles": int(cycles), "samples": int(samples)}
        elif line.startswith("SRAM_PHASE|"):
            fields = line.split("|")
            if len(fields) != 5:
                raise Failure(f"unparsed line: {line}")
            phases[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
    for phase in ("programming", "traffic", "readback", "run"):
        if phase not in phases:
            raise Failure(f"{path}: no {phase} phase")
        if phases[phase][0] < 0.0 or phases[phase][1] <= phases[phase][0]:
            raise Failure(f"{path}: {phase} phase from {phases[phase][0]} to {phases[phase][1]} ns")
    return ports, clocks, phases


def phase_window(phases, name):
    start, end, _ = phases["traffic" if name == "frames" else name]
    return float(math.floor(start)), float(math.ceil(end))


def check_counts(ports, clocks, phases):
    """Every port's states add up to its edges, which match the lane clock."""
    run = clocks.get((LANE, "run"))
    if run is None:
        raise Failure(f"no clock row for {LANE}")
    period = run["period"]
    if period <= 0.0:
        raise Failure(f"clock period {period} ns")
    end = phases["run"][1]
    if abs(run["to"] - end) > 1e-3:
        raise Failure(f"clock row ends at {run['to']} ns, the run at {end} ns")
    if abs(run["cycles"] - end / period) > 2.0:
        raise Failure(f"{run['cycles']} lane clock edges in a run of {end} ns at {period} ns "
                      f"({end / period:.1f} cycles)")
    windows = {"run": (0.0, end)}
    for name in WINDOWS:
        row = clocks.get((LANE, name))
        if row is None:
            raise Failure(f"no {name} window in the run (sim/sram_power.sh passes it)")
        expected = phase_window(phases, name)
        if (row["from"], row["to"]) != expected:
            raise Failure(f"{name} window counted from {row['from']:.3f} to {row['to']:.3f} ns, but the phase "
                          f"gives {expected[0]:.0f} to {expected[1]:.0f} ns: the committed window is stale")
        if abs(row["cycles"] - (row["to"] - row["from"]) / period) > 1.0:
            raise Failure(f"{row['cycles']} lane clock edges in the {name} window of "
                          f"{row['to'] - row['from']:.3f} ns")
        windows[name] = (row["from"], row["to"])
    if clocks[(LANE, "frames")]["samples"] != run["samples"] or run["samples"] == 0:
        raise Failure(f"{clocks[(LANE, 'frames')]['samples']} of {run['samples']} lane samples in the frames window")
    if clocks[(LANE, "readback")]["samples"] != 0:
        raise Failure(f"{clocks[(LANE, 'readback')]['samples']} lane samples in the read-back window")

    for instance, master in INSTANCES.items():
        for port in MASTERS[master]:
            for window in windows:
                key = (LANE, instance, port, window)
                row = ports.get(key)
                if row is None:
                    raise Failure(f"no counts for {LANE}.{instance} port {port} in window {window}")
                name = f"{LANE}.{instance} port {port} ({window})"
                if row["master"] != master:
                    raise Failure(f"{name} is a {row['master']}, expected {master}")
                if row["unknown"]:
                    raise Failure(f"{name}: {row['unknown']} edges with an unknown enable")
                if sum(row["states"]) != row["edges"]:
                    raise Failure(f"{name}: states add up to {sum(row['states'])}, edges {row['edges']}")
                if (row["from"], row["to"]) != windows[window] and window != "run":
                    raise Failure(f"{name}: window {row['from']} to {row['to']} ns")
                clock = run if window == "run" else clocks[(LANE, window)]
                if row["edges"] != clock["cycles"]:
                    raise Failure(f"{name}: {row['edges']} clock edges against {clock['cycles']} lane cycles")
    return windows, period


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def port_figures(energies, trees, port, states, edges):
    full = sum(count * energy for count, energy in zip(states, energies))
    duty = {}
    for bit, pin in zip((2, 1, 0), state_pins(port)):
        duty[pin] = sum(count for state, count in enumerate(states) if (state >> bit) & 1) / edges
    timer = edges * sum(energy * when_duty(tree, duty) for when, tree, energy in trees)
    return full, timer, duty


def figures(tables, ports, windows):
    result = {}
    for window, (start, end) in windows.items():
        length = end - start
        for instance, master in INSTANCES.items():
            entry = {"full": 0.0, "timer": 0.0, "ports": {}}
            for port in MASTERS[master]:
                row = ports[(LANE, instance, port, window)]
                energies, trees = tables[master][port]
                full, timer, duty = port_figures(energies, trees, port, row["states"], row["edges"])
                entry["full"] += full
                entry["timer"] += timer
                entry["ports"][port] = {"states": row["states"], "edges": row["edges"], "duty": duty,
                                        "full_mw": full / length, "timer_mw": timer / length}
            entry["full_mw"] = entry["full"] / length
            entry["timer_mw"] = entry["timer"] / length
            entry["value_mw"] = entry["full_mw"] - entry["timer_mw"]
            result[(window, instance)] = entry
    return result


def master_values(result, window):
    values = {}
    for master in MASTERS:
        members = [result[(window, instance)]["value_mw"] for instance, owner in INSTANCES.items() if owner == master]
        values[master] = sum(members) / len(members)
    return values


def toml_text(window, values, span):
    lines = [f"# {FILES[window]} : {TITLES[window]}",
             "# Generated by flow/reports/sram_power.py (make sram-power), do not edit",
             "",
             "[power]"]
    if window != "run":
        lines.append(f"from_ns = {span[0]:.0f}")
        lines.append(f"to_ns   = {span[1]:.0f}")
    for master, value in values.items():
        lines.append(f'macro_mw."{master}" = {value:.{DIGITS}f}')
    return "\n".join(lines) + "\n"


def compare(directory, window, values, span):
    path = os.path.join(directory, FILES[window])
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    power = tomllib.load(open(path, "rb")).get("power", {})
    committed = power.get("macro_mw", {})
    differences = []
    if set(committed) != set(values):
        differences.append(f"masters {sorted(committed)} against {sorted(values)}")
    for master, value in values.items():
        if master in committed and abs(committed[master] - value) > 0.6 * 10 ** -DIGITS:
            differences.append(f"{master} {committed[master]} against {value:.{DIGITS}f}")
    if window != "run":
        for key, value in (("from_ns", span[0]), ("to_ns", span[1])):
            if power.get(key) != value:
                differences.append(f"{key} {power.get(key)} against {value:.0f}")
    elif "from_ns" in power or "to_ns" in power:
        differences.append("window keys in the whole-run file")
    if differences:
        raise Failure(f"{path} differs from the run: " + "; ".join(differences))


def report(result, windows, phases, period, tables):
    lines = []
    run_end = phases["run"][1]
    lines.append(f"Workload phases (ns), period {period} ns, run {run_end:.3f} ns")
    for phase in ("programming", "traffic", "readback"):
        start, end, note = phases[phase]
        lines.append(f"  {phase:<12} {start:>14.3f} {end:>14.3f} {end - start:>14.3f} "
                     f"{100.0 * (end - start) / run_end:6.2f}%  {note}")
    lines.append("")
    lines.append("Clock-pin energies (pJ per edge, rise + fall) by state {MEN,WEN,REN}")
    for master, ports in tables.items():
        for port, (energies, trees) in ports.items():
            lines.append(f"  {master} {port}: " + " ".join(f"{state:03b}={energy:.4f}"
                                                         for state, energy in enumerate(energies)))
    for window, (start, end) in windows.items():
        lines.append("")
        lines.append(f"Window {window}: {start:.3f} to {end:.3f} ns")
        lines.append(f"  {'instance':<22} {'port':<4} {'edges':>8} {'MEN':>8} {'WEN':>8} {'REN':>8}  "
                     f"{'states 000..111':<48} {'full mW':>9} {'timer mW':>9}")
        for instance in INSTANCES:
            entry = result[(window, instance)]
            for port, figure in entry["ports"].items():
                duty = list(figure["duty"].values())
                lines.append(f"  {instance:<22} {port:<4} {figure['edges']:>8} {duty[0]:>8.5f} {duty[1]:>8.5f} "
                             f"{duty[2]:>8.5f}  {' '.join(str(count) for count in figure['states']):<48} "
                             f"{figure['full_mw']:>9.5f} {figure['timer_mw']:>9.5f}")
            lines.append(f"  {instance:<22} full {entry['full_mw']:.5f} mW, timer {entry['timer_mw']:.5f} mW, "
                         f"added {entry['value_mw']:.5f} mW")
        total_full = sum(result[(window, instance)]["full_mw"] for instance in INSTANCES)
        total_timer = sum(result[(window, instance)]["timer_mw"] for instance in INSTANCES)
        lines.append(f"  lane SRAMs: full {total_full:.5f} mW, timer {total_timer:.5f} mW, "
                     f"added {total_full - total_timer:.5f} mW")
        for master, value in master_values(result, window).items():
            lines.append(f"  power.macro_mw.{master} = {value:.{DIGITS}f}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Sign-off's own activities and instance rows
# ----------------------------------------------------------------------------

def evidence(tables, pins, activity_path, instances_path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(activity_path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    rows = {}
    for line in open(instances_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in INSTANCES:
            rows[fields[0]] = [float(field) for field in fields[2:6]]
    lines = []
    for instance, master in INSTANCES.items():
        if instance not in rows:
            raise Failure(f"{instances_path}: no row for {instance}")
        prefix = f"{instance}."
        rates = {key[len(prefix):]: rate for key, (rate, high) in activity.items() if key.startswith(prefix)}
        duty = {key[len(prefix):]: high for key, (rate, high) in activity.items() if key.startswith(prefix)}
        internal = 0.0
        clock_part = 0.0
        for pin, groups in pins[master].items():
            if pin not in rates:
                raise Failure(f"{activity_path}: no activity for {prefix}{pin}")
            for when, energy in groups:
                probability = when_duty(when_tree(when), duty) if when else 1.0
                # (rise + fall) / 2 per transition, as the timer averages them
                power = energy / 2.0 * 1e-12 * rates[pin] * probability
                internal += power
                if pin in [f"{port}_CLK" for port in MASTERS[master]]:
                    clock_part += power
        table = rows[instance][0]
        enables = " ".join(f"{pin}={duty[pin]:.6f}/{rates[pin]:.4g}"
                           for port in MASTERS[master] for pin in state_pins(port) + [f"{port}_CLK"])
        lines.append(f"{instance} {master}")
        lines.append(f"  high fraction/toggle rate: {enables}")
        lines.append(f"  product rule: internal {internal * 1e6:.3f} uW (clock pins {clock_part * 1e6:.3f} uW); "
                     f"instance table internal {table * 1e6:.3f} uW, total {rows[instance][3] * 1e6:.3f} uW")
        if abs(internal - table) > 1e-3 * table:
            raise Failure(f"{instance}: product rule gives {internal * 1e6:.3f} uW, the instance table "
                          f"{table * 1e6:.3f} uW")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pairs(items, what):
    result = {}
    for item in items or []:
        if "=" not in item:
            raise Failure(f"{what} '{item}' is not MASTER=FILE")
        master, path = item.split("=", 1)
        if master not in MASTERS:
            raise Failure(f"{what} names an unknown master {master}")
        result[master] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--compare")
    parser.add_argument("--table")
    parser.add_argument("--lib", action="append")
    parser.add_argument("--agree", action="append")
    parser.add_argument("--evidence", nargs=2, metavar=("ACTIVITY", "INSTANCES"))
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = {master: os.path.join(kit, f"{master}_{CORNER}.lib") for master in MASTERS}
    libraries.update(pairs(args.lib, "--lib"))
    tables, pins = load_tables(libraries)
    check_agree(tables, pairs(args.agree, "--agree"))

    if args.evidence:
        sys.stdout.write(evidence(tables, pins, *args.evidence))
        if not args.log:
            return

    if not args.log:
        raise Failure("no workload log")
    if not os.path.isfile(args.log):
        raise Failure(f"missing log {args.log}")
    ports, clocks, phases = read_log(args.log)
    windows, period = check_counts(ports, clocks, phases)
    result = figures(tables, ports, windows)
    text = report(result, windows, phases, period, tables)
    sys.stdout.write(text)
    if args.table:
        open(args.table, "w").write(text)

    for window in ("run",) + WINDOWS:
        values = master_values(result, window)
        span = windows[window]
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            open(os.path.join(args.out, FILES[window]), "w").write(toml_text(window, values, span))
        if args.compare:
            compare(args.compare, window, values, span)
    if args.compare:
        print(f"sram-power: values equal to the committed files in {args.compare}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"SRAM POWER FAIL: {error}")
        sys.exit(1)
