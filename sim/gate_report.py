#!/usr/bin/env python3
# ============================================================================
# gate_report.py : gate-open check summed over bench runs
# ============================================================================
#
# gate_report.py REPORT LOG...
#
# Every frd_clkgate instance of the design must be mapped in
# tb/frd_gate_check.sv or exempted there with a reason, every mapped gate
# must see at least one release 1.2 load, and no gate may be closed on one.

import re
import sys

report_name = sys.argv[1]
logs = sys.argv[2:]

gates = {}
exempt = {}
instances = set()
misses = []
problems = []


def gate_path(path, gate):
    match = re.match(r"(.*)\.u_gate_check\.", path)
    if not match:
        raise SystemExit(f"unparsed scope: {path}")
    return f"{match.group(1)}.{gate}"


for log in logs:
    rows = 0
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("GATE|"):
            _, path, gate, loads, resets, missed, registers = line.split("|", 6)
            name = gate_path(path, gate)
            entry = gates.setdefault(name, {"loads": 0, "resets": 0, "misses": 0, "registers": registers})
            entry["loads"] += int(loads)
            entry["resets"] += int(resets)
            entry["misses"] += int(missed)
            rows += 1
        elif line.startswith("GATE_EXEMPT|"):
            _, path, gate, reason = line.split("|", 3)
            exempt[gate_path(path, gate)] = reason
        elif line.startswith("GATE_INSTANCE|"):
            instances.add(line.split("|")[1].removesuffix(".u_seen"))
        elif line.startswith("GATE MISS"):
            misses.append(f"{'/'.join(log.rsplit('/', 2)[-2:])}: {line}")
    if rows == 0:
        problems.append(f"no gate rows in {log} (run ended early)")

if not logs:
    problems.append("no bench logs")
if not instances:
    problems.append("no frd_clkgate instance seen")

for name in sorted(instances - set(gates) - set(exempt)):
    problems.append(f"{name}: gate not mapped to release 1.2 enables")
for name in sorted((set(gates) | set(exempt)) - instances):
    problems.append(f"{name}: mapped but not an frd_clkgate instance")
for name, entry in sorted(gates.items()):
    if entry["misses"]:
        problems.append(f"{name}: closed on {entry['misses']} checked edges")
    if entry["loads"] == 0:
        problems.append(f"{name}: never checked on a release 1.2 load")

with open(report_name, "w") as report:
    report.write(f"Gate-open check over {len(logs)} bench runs\n\n")
    report.write(f"{'gate':<52} {'load edges':>10} {'reset edges':>11} {'closed':>6}  registers\n")
    for name, entry in sorted(gates.items()):
        short = name.removeprefix("tamarin_frd_tb.dut.")
        report.write(f"{short:<52} {entry['loads']:>10} {entry['resets']:>11} {entry['misses']:>6}  {entry['registers']}\n")
    for name, reason in sorted(exempt.items()):
        report.write(f"{name.removeprefix('tamarin_frd_tb.dut.'):<52} {'exempt':>10} {'':>11} {'':>6}  {reason}\n")
    report.write("\n")
    for line in misses[:20]:
        report.write(line + "\n")
    for problem in problems:
        report.write(f"GATE CHECK FAIL: {problem.removeprefix('tamarin_frd_tb.dut.')}\n")
    if problems:
        report.write(f"gate-open check: FAIL ({len(problems)} problems)\n")
    else:
        report.write(f"gate-open check: PASS ({len(gates)} gates checked, {len(exempt)} exempt, "
                     f"{len(instances)} instances)\n")

sys.exit(1 if problems else 0)
