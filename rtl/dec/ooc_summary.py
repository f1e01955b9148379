#!/usr/bin/env python3
"""Decoder out-of-context summary"""
import json
import re
import sys
from collections import defaultdict

log_path, netlist_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
passed = failed = 0

# read the placer and router figures
try:
    log = open(log_path).read()
except OSError:
    print(f"missing {log_path}")
    print("0 passed, 1 failed")
    sys.exit(1)

fmax = [float(m) for m in re.findall(r"Max frequency for clock\s+'[^']+': ([0-9.]+) MHz", log)]
usage = dict(re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*\d+", log))
if not fmax or "TRELLIS_COMB" not in usage:
    print("nextpnr log has no timing or utilization section")
    print("0 passed, 1 failed")
    sys.exit(1)

# break the LUT count down by instance, through kept modules
modules = json.load(open(netlist_path))["modules"]
weights = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}
memo = {}


def totals(kind):
    if kind not in memo:
        count = defaultdict(int)
        for cell in modules[kind]["cells"].values():
            if cell["type"] in modules and modules[cell["type"]]["cells"]:
                for key, value in totals(cell["type"]).items():
                    count[key] += value
            else:
                count[cell["type"]] += 1
                count["lut"] += weights.get(cell["type"], 0)
        memo[kind] = count
    return memo[kind]


units = defaultdict(lambda: defaultdict(int))
for name, cell in modules["decoder"]["cells"].items():
    parts = name.split(".")
    kept = cell["type"] in modules and bool(modules[cell["type"]]["cells"])
    unit = parts[0] if len(parts) > 1 or kept else "top"
    if kept:
        for key, value in totals(cell["type"]).items():
            units[unit][key] += value
    else:
        units[unit]["lut"] += weights.get(cell["type"], 0)
        units[unit][cell["type"]] += 1

print(f"{'instance':24s} {'LUT4 eq':>8s} {'FF':>6s} {'EBR':>4s}")
for unit, count in sorted(units.items(), key=lambda item: -item[1]["lut"]):
    print(f"{unit:24s} {count['lut']:8d} {count['TRELLIS_FF']:6d} {count['DP16KD']:4d}")

whole = defaultdict(int)
for count in units.values():
    for key, value in count.items():
        whole[key] += value
print(f"logic cells (LUT4 + 2 CCU2C) {whole['LUT4'] + 2 * whole['CCU2C']}")

final = fmax[-1]
print(f"routed Fmax {final:.2f} MHz against {target:.0f} MHz")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
    print(f"{name:14s} {usage.get(name, '0')}")

# judge timing and the block budgets
checks = [
    (final >= target, f"Fmax {final:.2f} MHz >= {target:.0f} MHz"),
    (int(usage.get("MULT18X18D", "0")) <= 8, "at most 8 multipliers"),
    (int(usage.get("DP16KD", "0")) <= 12, "at most 12 EBR"),
]
for ok, what in checks:
    print(("ok   " if ok else "FAIL ") + what)
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
