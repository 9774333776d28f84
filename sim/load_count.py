#!/usr/bin/env python3
# ============================================================================
# load_count.py : table of release 1.2 register loads
# ============================================================================
#
# load_count.py LOG TABLE
#
# LOG is a bench run with tb/frd_load_count.sv bound in. Fraction is of the
# cycles of the row's clock out of reset, and loads per sample divide by the
# samples of the lane (smp_valid) or, for the top, by the samples dealt.

import re
import sys

log_name, table_name = sys.argv[1:3]

rows = {}
totals = {}
for line in open(log_name, errors="replace"):
    line = line.rstrip("\n")
    if line.startswith("LOAD|"):
        fields = line.split("|", 8)
        if len(fields) != 9:
            sys.exit(f"unparsed line: {line}")
        _, path, register, bits, clock, loads, cycles, samples, enable = fields
        match = re.search(r"\.dut\.(?:(.*)\.)?u_load_count\.", path)
        if not match:
            sys.exit(f"unparsed scope: {path}")
        scope = match.group(1) or "top"
        rows.setdefault(scope, []).append(
            (register, int(bits), clock, enable, int(loads), int(cycles), int(samples)))
    elif line.startswith("LOADS"):
        kind, path, cycles, samples = line.split("|")
        match = re.search(r"\.dut\.(?:(.*)\.)?u_load_count$", path)
        if not match:
            sys.exit(f"unparsed scope: {path}")
        totals[(match.group(1) or "top", kind)] = (int(cycles), int(samples))

expected = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "top"]
missing = [scope for scope in expected if scope not in rows]
if missing:
    sys.exit(f"no load rows for {', '.join(missing)} in {log_name}")

with open(table_name, "w") as table:
    table.write(f"Release 1.2 register loads on {log_name}\n")
    for scope in expected:
        cycles, samples = totals[(scope, "LOADS")]
        if cycles == 0 or samples == 0:
            sys.exit(f"{scope}: {cycles} cycles, {samples} samples")
        table.write(f"\n{scope}: {cycles} core cycles out of reset, {samples} samples, "
                    f"one sample in {cycles / samples:.2f} cycles\n")
        if (scope, "LOADS_RX") in totals:
            table.write(f"{scope}: {totals[(scope, 'LOADS_RX')][0]} rx_clk cycles out of reset\n")
        header = f"{'register':<58} {'bits':>5} {'clock':<6} {'cycles':>9} {'fraction':>8} {'per sample':>10}  enable (release 1.2)\n"
        table.write(header)
        table.write("-" * (len(header) + 40) + "\n")
        all_bits = 0
        rare_bits = 0
        busy_bits = 0
        weighted = 0.0
        for register, bits, clock, enable, loads, row_cycles, row_samples in rows[scope]:
            fraction = loads / row_cycles
            per_sample = loads / row_samples
            table.write(f"{register:<58} {bits:>5} {clock:<6} {loads:>9} {fraction:>8.3f} {per_sample:>10.3f}  {enable}\n")
            all_bits += bits
            weighted += bits * fraction
            if per_sample <= 1.0:
                rare_bits += bits
            if fraction >= 0.5:
                busy_bits += bits
        table.write(f"{scope}: {all_bits} register bits, {rare_bits} load once per sample or less, "
                    f"{busy_bits} on half the cycles or more, mean fraction {weighted / all_bits:.3f}\n")

