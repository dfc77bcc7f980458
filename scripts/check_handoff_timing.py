#!/usr/bin/env python3
# Hand-off timing view check

import argparse
import fnmatch
import csv
import sys

# The view holds the routed top's own figures at zero input and clock slew, which both sessions
# use, to 0.01 ps. What remains is the linear interpolation of each output's delay between the
# view's load points, which lie up to 11.5 fF apart around the 2 fF of the constraints: up to
# 1.4 ps was seen, always on the pessimistic side of the late figure.
TOLERANCE_PS = 2.0

SAMPLE = ["adc_xi[0]", "adc_yq[319]", "adc_valid", "timing_correction[15]", "eq_ready", "core_rst_n",
          "ahb_hsel", "ahb_hwdata[0]", "eq_data[0]", "eq_data[1599]", "eq_valid", "eq_overflow",
          "ahb_hrdata[0]", "ahb_hreadyout", "scan_out[0]"]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "clock", "late_ps", "early_ps"}:
        sys.exit(f"handoff timing: FAIL ({path} is not a port timing table)")
    return {row["port"]: row for row in rows}


def figure(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="port timing of the routed top")
    parser.add_argument("--view", required=True, help="port timing of the timing view in a parent")
    parser.add_argument("--dropped-setup", nargs="*", default=[],
                        help="input ports whose setup the functional constraints drop, which the view may keep")
    args = parser.parse_args()

    layout = read_table(args.layout)
    view = read_table(args.view)
    print(f"handoff timing: {len(layout)} ports of the routed top, {len(view)} through the view")

    misses = []
    for port in sorted(set(layout) ^ set(view)):
        misses.append(f"{port} is in one table only")

    names = {"input": ("setup", "hold"), "output": ("clock-to-output max", "clock-to-output min")}
    worst = {}
    compared = 0
    dropped = 0
    for port in sorted(set(layout) & set(view)):
        ours, theirs = layout[port], view[port]
        if ours["clock"] != theirs["clock"] or ours["direction"] != theirs["direction"]:
            misses.append(f"{port}: {ours['direction']} on {ours['clock'] or 'no clock'} in the layout, "
                          f"{theirs['direction']} on {theirs['clock'] or 'no clock'} in the view")
            continue
        for column, name in zip(("late_ps", "early_ps"), names[ours["direction"]]):
            expected, got = figure(ours[column]), figure(theirs[column])
            if expected is None and got is None:
                continue
            if expected is None and got is not None and name == "setup" \
                    and any(fnmatch.fnmatchcase(port, pattern) for pattern in args.dropped_setup):
                dropped += 1
                continue
            if expected is None or got is None:
                misses.append(f"{port} {name}: {ours[column]} in the layout, {theirs[column]} in the view")
                continue
            compared += 1
            difference = got - expected
            if abs(difference) > abs(worst.get(name, (0.0, ""))[0]):
                worst[name] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{port} {name}: {expected:.2f} ps in the layout, {got:.2f} ps in the view")

    print(f"{'port':24} {'clock':9} {'figure':20} {'layout ps':>10} {'view ps':>10}")
    for port in SAMPLE:
        if port not in layout or port not in view:
            misses.append(f"sample port {port} is missing")
            continue
        for column, name in zip(("late_ps", "early_ps"), names[layout[port]["direction"]]):
            print(f"{port:24} {layout[port]['clock'] or '-':9} {name:20} "
                  f"{layout[port][column]:>10} {view[port][column]:>10}")

    for name, (difference, port) in sorted(worst.items()):
        print(f"handoff timing: largest difference in {name}: {difference:+.2f} ps at {port}")
    print(f"handoff timing: {compared} figures compared, tolerance {TOLERANCE_PS} ps")
    print(f"handoff timing: {dropped} setup figures of ports whose setup the constraints drop kept by the view alone")

    if not compared:
        misses.append("no figure to compare")
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if misses:
        print(f"handoff timing: FAIL ({len(misses)} misses)")
        return 1
    print("handoff timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
