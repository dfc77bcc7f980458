#!/usr/bin/env python3
"""Hold paths of a stage by kind, with their clock arrivals and the hold buffers that they took."""

import argparse
import collections
import json
import re
import sys


def plain(name):
    return name.replace("\\", "")


def kind_of(start, end):
    """Kind of a hold path, from its start and end pins."""
    if "/" not in start:
        if start.startswith(("adc_", "timing_correction")):
            return "ADC samples and timing correction to port registers"
        return "other input ports (%s)" % re.sub(r"\[\d+\]", "", start)
    if "/" not in end:
        if end.startswith("eq_"):
            return "output registers to equalizer outputs"
        return "registers to other outputs (%s)" % re.sub(r"\[\d+\]", "", end)
    instance, pin = end.rsplit("/", 1)
    if start.startswith("u_tile"):
        return "tile outputs to top registers"
    if instance.startswith("u_tile"):
        return "top registers to tile inputs"
    if instance.startswith("g_bank"):
        return "top registers to bank inputs"
    if start.startswith("g_bank"):
        return "bank outputs to registers"
    if pin == "SI":
        return "scan hops between registers (SI)"
    return "functional paths between registers"


def clock_gate(clock_path):
    gates = [point["instance"] for point in clock_path if point["cell"].startswith("ICG")]
    return gates[-1] if gates else ""


def read_buffers(path):
    """Hold buffer of each line and the pins that its chain ends at."""
    ends = collections.defaultdict(set)
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"hold growth: FAIL ({error})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"hold growth: FAIL ({path} line {number} is not buffer, master, end)")
            ends[fields[0]].add(plain(fields[2]))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="paths of scripts/hold_paths.tcl (JSON)")
    parser.add_argument("--buffers", required=True, help="hold buffers of the stage that repaired them")
    parser.add_argument("--before", help="hold buffers of an earlier stage, left out of the count")
    parser.add_argument("--margin", type=float, default=0.0, help="hold margin of the repair, in ps")
    args = parser.parse_args()

    print(f"hold growth: reading {args.paths}", file=sys.stderr)
    try:
        with open(args.paths) as stream:
            checks = json.load(stream).get("checks")
    except (OSError, ValueError) as error:
        sys.exit(f"hold growth: FAIL ({error})")
    if not checks:
        sys.exit(f"hold growth: FAIL ({args.paths} holds no paths)")
    buffers = read_buffers(args.buffers)
    if args.before:
        for name in read_buffers(args.before):
            buffers.pop(name, None)
    print(f"hold growth: {len(checks)} paths, {len(buffers)} hold buffers", file=sys.stderr)

    # Sort the paths, and give each buffer to the first path that runs through it or ends behind it
    rows = collections.defaultdict(list)
    owner = {}
    path_of_end = {}
    hops = collections.defaultdict(lambda: [0, 0, 0.0])
    for check in checks:
        start, end = plain(check["startpoint"]), plain(check["endpoint"])
        kind = kind_of(start, end)
        path_of_end[end] = kind
        arrival = check["data_arrival_time"] * 1e12
        required = check["required_time"] * 1e12
        margin = check["margin"] * 1e12
        crpr = check["crpr"] * 1e12
        launch = check["source_clock_path"][-1]["arrival"] * 1e12
        if check.get("target_clock_path"):
            capture = check["target_clock_path"][-1]["arrival"] * 1e12
            uncertainty = required - capture + margin - crpr
        else:
            uncertainty = 8.0
            capture = required - uncertainty + margin - crpr
        rows[kind].append({
            "slack": arrival - required, "launch": launch, "capture": capture, "crpr": -crpr,
            "skew": capture - launch + crpr, "data": arrival - launch, "hold": -margin,
            "uncertainty": uncertainty,
        })
        for point in check["source_path"]:
            if point["instance"] in buffers:
                owner.setdefault(point["instance"], kind)
        if kind.startswith("scan hops") and check.get("target_clock_path"):
            same = clock_gate(check["source_clock_path"]) == clock_gate(check["target_clock_path"])
            hop = hops["one clock gate" if same else "two clock gates"]
            hop[0] += 1
            hop[1] += arrival - required < 0
            hop[2] += arrival - required
    for name, ends in buffers.items():
        if name not in owner:
            kinds = [path_of_end[end] for end in sorted(ends) if end in path_of_end]
            owner[name] = kinds[0] if kinds else "not on a listed path"
    counts = collections.Counter(owner.values())

    print("| kind | endpoints | missing hold | hold buffers | slack | launch | capture | CRPR | skew | data | hold time | uncertainty |")
    for kind in sorted(set(rows) | set(counts), key=lambda k: -counts[k]):
        values = rows.get(kind, [])
        if not values:
            print(f"| {kind} | 0 | 0 | {counts[kind]} | | | | | | | | |")
            continue
        mean = {key: sum(v[key] for v in values) / len(values) for key in values[0]}
        missing = sum(1 for v in values if v["slack"] < 0)
        print(f"| {kind} | {len(values)} | {missing} | {counts[kind]} | {mean['slack']:.1f} | {mean['launch']:.1f} | "
              f"{mean['capture']:.1f} | {mean['crpr']:.1f} | {mean['skew']:.1f} | {mean['data']:.1f} | "
              f"{mean['hold']:.1f} | {mean['uncertainty']:.1f} |")
    for name, (count, missing, slack) in sorted(hops.items()):
        print(f"hold growth: scan hops within {name}: {count} below the limit, {missing} missing hold, "
              f"mean slack {slack / count:.1f} ps", file=sys.stderr)
    below = sum(1 for values in rows.values() for v in values if v["slack"] < args.margin)
    print(f"hold growth: {below} endpoints below the margin of {args.margin:g} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
