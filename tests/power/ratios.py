#!/usr/bin/env python3
"""Power ratios against their limits"""

import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.14
PARTIAL_LIMIT = 0.82
MIN_ANNOTATED = 0.99
TYPICAL_VOLTAGE = 0.7
out = Path(sys.argv[1])
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL  {message}")


# Read each run's groups, parts, annotation and activity summary
runs = {}
for run in ("workload", "partial", "idle"):
    folder = out / run
    try:
        groups = json.loads((folder / "groups.json").read_text())
        parts = (folder / "parts.txt").read_text().splitlines()
        annotation = (folder / "annotation.txt").read_text()
        signature = json.loads((folder / "signature.json").read_text())
    except (OSError, ValueError) as error:
        print(f"POWER FAIL {run}: {error}")
        sys.exit(1)
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    tiles = {}
    banks = 0.0
    for line in parts:
        kind, name, *values = line.split()
        if kind == "tile":
            tiles[name] = [float(value) for value in values]
        else:
            banks += float(values[3])
    # Price the clock port nets from their load and toggles, since no cell drives them yet
    loads = re.findall(r"^Net (\S+).*?^ Total capacitance: ([\d.]+)-?([\d.]*)", (folder / "clock_nets.txt").read_text(),
                       re.M | re.S)
    roots = 0.0
    for net, low, high in loads:
        toggles = signature[f"{net}_toggles"]
        roots += 0.5 * float(high or low) * 1e-15 * TYPICAL_VOLTAGE ** 2 * toggles / (signature["duration"] * 1e-12)
    if len(loads) != 2:
        print(f"POWER FAIL {run}: the loads of the clock ports are missing")
        sys.exit(1)
    runs[run] = dict(groups=groups, tiles=tiles, banks=banks, counts=counts, signature=signature, roots=roots)

# Check that each activity belongs to its run and covers the netlist
for run, data in runs.items():
    signature = data["signature"]
    cycles = signature["core_clk_toggles"] / 2
    duration = signature["duration"]
    check(cycles >= 300, f"{run}: the window holds {cycles:.0f} core cycles, at least 300 are needed")
    if run == "idle":
        check(signature["adc_valid_high"] == 0, f"{run}: adc_valid is high in the window")
    else:
        check(signature["adc_valid_high"] == duration, f"{run}: adc_valid is not high throughout the window")
    clocks = signature["clock_toggles"]
    check(len(clocks) == 8 and min(clocks.values()) >= 0, f"{run}: the activity lacks tile clocks ({clocks})")
    running = sorted(name for name, toggles in clocks.items() if toggles > 0)
    if run == "workload":
        check(len(running) == 8, f"{run}: only the tiles {running} are clocked")
    elif run == "partial":
        # Three quarters of the lanes fill tiles 0 to 5, so those run at every edge and the last two never.
        steady = sorted(name for name, toggles in clocks.items() if toggles == signature["core_clk_toggles"])
        check(steady == running == [f"u_tile{tile}" for tile in range(6)],
              f"{run}: tiles clocked at every edge {steady}, at any edge {running}; three quarters of the lanes"
              " clock u_tile0 to u_tile5 at every edge and no other tile")
    else:
        check(not running, f"{run}: the tiles {running} are clocked at idle")
    annotated = data["counts"].get("saif", 0)
    total = annotated + data["counts"].get("unannotated", 0)
    share = annotated / total if total else 0.0
    data["annotated"] = share
    check(share >= MIN_ANNOTATED,
          f"{run}: {100 * share:.2f}% of the pins have simulated activity, at least {100 * MIN_ANNOTATED:.0f}% are needed")
    macro = data["groups"]["Macro"]["total"]
    check(abs(macro - data["banks"]) <= 0.01 * max(macro, 1e-9),
          f"{run}: the macro group ({macro:.6f} W) is not the banks alone ({data['banks']:.6f} W)")

# Standard-cell power is the design without its macros, which are the banks, and with the clock port nets
print()
print(f"{'run':10} {'cells mW':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'clock mW':>9} {'clock %':>8}"
      f" {'ports mW':>9} {'tiles mW':>9} {'top mW':>8} {'banks mW':>9} {'annotated':>9}")
for run, data in runs.items():
    total = data["groups"]["Total"]
    macro = data["groups"]["Macro"]
    cells = {key: total[key] - macro[key] for key in ("internal", "switching", "leakage", "total")}
    cells["switching"] += data["roots"]
    cells["total"] += data["roots"]
    clock = data["groups"]["Clock"]["total"] + data["roots"]
    tiles = sum(values[3] for values in data["tiles"].values())
    data["cells"] = cells["total"]
    print(f"{run:10} {1e3 * cells['total']:9.2f} {1e3 * cells['internal']:9.2f} {1e3 * cells['switching']:9.2f}"
          f" {1e3 * cells['leakage']:8.3f} {1e3 * clock:9.2f} {100 * clock / cells['total']:7.1f}%"
          f" {1e3 * data['roots']:9.3f} {1e3 * tiles:9.2f} {1e3 * (cells['total'] - tiles):8.2f} {1e3 * data['banks']:9.2f}"
          f" {100 * data['annotated']:8.2f}%")
print()

# Split the standard-cell power by kind: clock tree with the clock port nets, registers, logic
print(f"{'run':10} {'clock tree mW':>13} {'registers mW':>13} {'logic mW':>9}")
for run, data in runs.items():
    groups = data["groups"]
    parts = [groups["Clock"]["total"] + data["roots"], groups["Sequential"]["total"], groups["Combinational"]["total"]]
    print(f"{run:10}" + "".join(f" {1e3 * part:7.2f} {100 * part / data['cells']:4.1f}%" for part in parts))
print()
for run, data in runs.items():
    tiles = " ".join(f"{1e3 * values[3]:.2f}" for name, values in sorted(data["tiles"].items()))
    print(f"{run:10} tiles 0 to 7 (mW): {tiles}")
print()

# Compare the ratios with their limits
full = runs["workload"]["cells"]
idle_ratio = runs["idle"]["cells"] / full
partial_ratio = runs["partial"]["cells"] / full
print(f"FIGURE idle_ratio {idle_ratio:.4f}")
print(f"FIGURE partial_ratio {partial_ratio:.4f}")
check(idle_ratio <= IDLE_LIMIT, f"idle ratio {idle_ratio:.4f} exceeds {IDLE_LIMIT}")
check(partial_ratio <= PARTIAL_LIMIT, f"partial ratio {partial_ratio:.4f} exceeds {PARTIAL_LIMIT}")
if failures:
    print(f"POWER FAIL {len(failures)} checks failed")
    sys.exit(1)
print("POWER PASS")
