#!/usr/bin/env python3
"""Split the static drop at a bank's supply node by segment, from sign-off's drop files"""

import argparse
import collections
import re
import sys

ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BANK_WIDTH = 6.08
BANK_HEIGHT = 16.8
HALO = 1.9
PIN_WIDTH = 0.096
GRID = 2.0


def fail(message):
    print("ir split: FAIL (%s)" % message)
    sys.exit(1)


def read_script(path):
    text = open(path).read()
    found = {}
    for name in ("ohms", "watts"):
        match = re.search(r"set ::so::%s \[list (.*?)\]\n" % name, text)
        if not match:
            fail("no %s in %s" % (name, path))
        tokens = re.findall(r'"([^"]*)"', match.group(1))
        found[name] = {key.replace("\\", ""): float(value) for key, value in zip(tokens[::2], tokens[1::2])}
    match = re.search(r'set ::so::volts "([\d.]+)"', text)
    if not match:
        fail("no supply voltage in %s" % path)
    return found["ohms"], found["watts"], float(match.group(1))


def index_boxes(items):
    index = collections.defaultdict(list)
    for number, box in enumerate(items):
        for gx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for gy in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                index[(gx, gy)].append(number)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--shapes", required=True, help="scripts/supply_shapes.tcl output of the same layout")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("banks", nargs="+", help="bank instances, such as 'g_bank[37].u_bank.u_ram'")
    args = parser.parse_args()
    ohms, watts, volts = read_script("%s/%s.tcl" % (args.ir, args.net))

    # Read the supply shapes of the net
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    with open(args.shapes) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 7 or fields[1] not in ("wire", "via"):
                fail("unparsed line in %s: %s" % (args.shapes, line.strip()))
            if fields[0] != args.net:
                continue
            box = tuple(float(value) for value in fields[3:7])
            if fields[1] == "wire":
                wires[fields[2]].append(box)
            else:
                vias[fields[2]].append(box + (int(fields[7]),))
    wire_index = {layer: index_boxes(boxes) for layer, boxes in wires.items()}
    via_index = {layer: index_boxes(boxes) for layer, boxes in vias.items()}

    def width(layer, x0, y0, x1, y1):
        best = None
        for number in wire_index.get(layer, {}).get((int(x0 // GRID), int(y0 // GRID)), []):
            a, b, c, d = wires[layer][number]
            if a - 1e-3 <= min(x0, x1) and max(x0, x1) <= c + 1e-3 and b - 1e-3 <= min(y0, y1) and max(y0, y1) <= d + 1e-3:
                narrow = min(c - a, d - b)
                best = narrow if best is None else min(best, narrow)
        return best

    def array(cut, x, y):
        for number in via_index.get(cut, {}).get((int(x // GRID), int(y // GRID)), []):
            a, b, c, d, cuts = vias[cut][number]
            if a - 1e-3 <= x <= c + 1e-3 and b - 1e-3 <= y <= d + 1e-3:
                return (cut, a, b, c, d), cuts
        return None, None

    # Find each bank's node
    nodes = {}
    with open("%s/%s.voltage.csv" % (args.ir, args.net)) as stream:
        for line in stream:
            fields = line.rstrip().split(",")
            name = fields[0].replace("\\", "")
            if name in args.banks:
                nodes[name] = (float(fields[3]), float(fields[4]), float(fields[5]))
    for bank in args.banks:
        if bank not in nodes or bank not in watts:
            fail("no node or power for %s" % bank)

    # Read the segments near the banks
    windows = {}
    for bank, (x, y, _) in nodes.items():
        windows[bank] = (x - BANK_WIDTH / 2 - HALO, y - BANK_HEIGHT / 2 - HALO, x + BANK_WIDTH / 2 + HALO, y + BANK_HEIGHT / 2 + HALO)
    segments = collections.defaultdict(list)
    with open("%s/%s.current.csv" % (args.ir, args.net)) as stream:
        header = stream.readline()
        if not header.startswith("Node0 Layer"):
            fail("unexpected header in %s.current.csv" % args.net)
        for line in stream:
            fields = line.rstrip().split(",")
            if len(fields) != 7:
                fail("unparsed segment: %s" % line.strip())
            x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
            for bank, (a, b, c, d) in windows.items():
                if a <= min(x0, x1) and max(x0, x1) <= c and b <= min(y0, y1) and max(y0, y1) <= d:
                    segments[bank].append((fields[0], x0, y0, fields[3], x1, y1, float(fields[6])))

    # Add up each kind of segment's share: the bank's own grid carries its current alone, so the
    # current-weighted drop of each kind is its I^2 R over the bank's current
    print("drop at each bank's node, split by segment (%s, from %s)" % (args.net, args.ir))
    kinds = ["M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
    for bank in args.banks:
        x, y, volt = nodes[bank]
        current = watts[bank] / volts
        share = collections.defaultdict(float)
        arrays = collections.defaultdict(float)
        for layer0, x0, y0, layer1, x1, y1, amps in segments[bank]:
            if layer0 == layer1:
                if layer0 not in kinds:
                    continue
                size = PIN_WIDTH if layer0 == "M4" else width(layer0, x0, y0, x1, y1)
                if size is None:
                    continue
                share[layer0] += amps * amps * ohms[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / size
            else:
                cut = "V%d" % (min(ORDER.index(layer0), ORDER.index(layer1)) + 1)
                if cut not in kinds:
                    continue
                key, cuts = array(cut, x0, y0)
                if key is None:
                    key, cuts = array(cut, x1, y1)
                if key is None:
                    fail("no %s array at %.3f %.3f" % (cut, x0, y0))
                arrays[key + (cuts,)] += amps
        for key, amps in arrays.items():
            share[key[0]] += amps * amps * ohms[key[0]] / key[-1]
        drop = volts - volt if args.net == "VDD" else volt
        local = sum(share.values()) / current
        print("%s: %.2f mA, drop %.2f mV (%.3f%%)" % (bank, current * 1e3, drop * 1e3, 100 * drop / volts))
        for kind in kinds:
            print("  %-4s %6.2f mV" % (kind, share[kind] / current * 1e3))
        print("  bank's own grid %6.2f mV, feed to its M8 nodes %6.2f mV" % (local * 1e3, (drop - local) * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
