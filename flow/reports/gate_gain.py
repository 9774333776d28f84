#!/usr/bin/env python3
# ============================================================================
# gate_gain.py : power of gated register groups before and after
# ============================================================================

"""Usage: gate_gain.py BEFORE_TSV AFTER_TSV GROUP=REGISTERS:GATE [...]

Reads two of sign-off's power/instances.tsv tables and prints, for each
group, the power of its registers before, and of its registers and its
gate cells (the gate, its clones and its enable register) after, in mW.
REGISTERS and GATE are comma-separated instance name prefixes.
"""

import sys


def table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"gate_gain: {path} is not an instance table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = float(fields[column])
    if not rows:
        sys.exit(f"gate_gain: {path} has no rows")
    return rows


def total(rows, prefixes, path):
    found = [name for name in rows if any(name.startswith(prefix) for prefix in prefixes)]
    if not found:
        sys.exit(f"gate_gain: no instance of {prefixes} in {path}")
    return sum(rows[name] for name in found) * 1e3, len(found)


def main(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    before_path, after_path = arguments[:2]
    before, after = table(before_path), table(after_path)
    print(f"{'Group':<24} {'Before (mW)':>12} {'After (mW)':>12} {'Gain (mW)':>10}  cells before/after")
    for spec in arguments[2:]:
        try:
            name, rest = spec.split("=", 1)
            registers, gate = (part.split(",") for part in rest.split(":", 1))
        except ValueError:
            sys.exit(f"gate_gain: cannot read group {spec}")
        was, cells_before = total(before, registers, before_path)
        now, cells_after = total(after, registers + gate, after_path)
        print(f"{name:<24} {was:>12.4f} {now:>12.4f} {was - now:>10.4f}  {cells_before}/{cells_after}")


if __name__ == "__main__":
    main(sys.argv[1:])
