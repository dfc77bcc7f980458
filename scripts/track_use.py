#!/usr/bin/env python3
"""Signal track use of a region of a routed DEF"""

import argparse
import re
import sys

# Track pitch and direction of the routing layers
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M3", "M5", "M7"}


def clip(a0, a1, lo, hi):
    return max(0.0, min(a1, hi) - max(a0, lo))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--region", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layers", default="M5,M6,M7")
    parser.add_argument("--label", default="region")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.region
    layers = args.layers.split(",")
    length = {layer: 0.0 for layer in layers}
    supply = {layer: 0.0 for layer in layers}
    units = None
    in_nets = False
    in_special = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    # Sum signal wire inside the region, by layer
    with open(args.def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS "):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if in_special:
                # Add up the supply metal inside the region, by layer
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?(.*)", line)
                if match and match.group(1) in supply:
                    points = point.findall(match.group(3))
                    if len(points) == 2 and "*" not in points[0]:
                        half = float(match.group(2)) / units / 2
                        ax, ay = float(points[0][0]) / units, float(points[0][1]) / units
                        bx = ax if points[1][0] == "*" else float(points[1][0]) / units
                        by = ay if points[1][1] == "*" else float(points[1][1]) / units
                        if ax == bx:
                            span = clip(ax - half, ax + half, x0, x1) * clip(min(ay, by), max(ay, by), y0, y1)
                        else:
                            span = clip(ay - half, ay + half, y0, y1) * clip(min(ax, bx), max(ax, bx), x0, x1)
                        supply[match.group(1)] += span
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not match or match.group(1) not in length:
                continue
            layer = match.group(1)
            points = point.findall(match.group(2).split("MASK")[0])
            if len(points) < 2:
                continue
            previous = None
            for px, py in points:
                if previous is None:
                    previous = (float(px), float(py))
                    continue
                x = previous[0] if px == "*" else float(px)
                y = previous[1] if py == "*" else float(py)
                ax, ay = previous[0] / units, previous[1] / units
                bx, by = x / units, y / units
                if ax == bx and x0 <= ax <= x1:
                    length[layer] += clip(min(ay, by), max(ay, by), y0, y1)
                elif ay == by and y0 <= ay <= y1:
                    length[layer] += clip(min(ax, bx), max(ax, bx), x0, x1)
                previous = (x, y)
    if units is None or not in_nets:
        print("track use: FAIL (no UNITS or NETS section in %s)" % args.def_file)
        return 1

    # Compare with the tracks that cross the region
    print("track use of %s (x %.3f to %.3f, y %.3f to %.3f um) in %s" % (args.label, x0, x1, y0, y1, args.def_file))
    for layer in layers:
        if layer in VERTICAL:
            capacity = (x1 - x0) / PITCH[layer] * (y1 - y0)
        else:
            capacity = (y1 - y0) / PITCH[layer] * (x1 - x0)
        area = (x1 - x0) * (y1 - y0)
        print("  %s %10.1f um of wire, %5.1f%% of its tracks; supply straps cover %5.1f%% of the region" % (
            layer, length[layer], 100.0 * length[layer] / capacity, 100.0 * supply[layer] / area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
