#!/usr/bin/env python3
"""Standard-cell power of the top and of one tile by cell class.

Reads the per-cell power that scripts/power_cells.tcl writes and the routed netlists of both
levels, and sorts every cell into the class of the implementation step that made it or of the
design's own logic: clock buffers, clock gates, registers, hold buffers (by the path they delay),
port buffers, port delay cells, repair buffers (by the path they drive), scan-path buffers, tie
cells, rebuilt gates and functional logic. Prints one table for each level.
"""

import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from cell_groups import read_abstracts, read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|SDF)")
PORT_BUFFER = re.compile(r"^((input|output)\d+|port_buffer_\d+|port_delay_\d+|scan_(in|out)_buffer_\d+)$")
REPAIR = re.compile(r"^(rebuffer|max_length|load_slew|max_cap|fanout|split|wire)\d+$")
REBUILT = re.compile(r"^(remap|clone)\d+$")
HOLD = re.compile(r"^hold\d+$")


def fail(text):
    print(f"power classes: FAIL {text}")
    sys.exit(1)


def read_power(path):
    cells = {"resampler": {}, "resampler_tile": {}}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["level", "instance", "master", "area"]:
            fail(f"{path} has no header of level, instance, master, area")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in cells:
                fail(f"{path} line {number} is not a level, a cell and six figures")
            try:
                cells[fields[0]][fields[1]] = (fields[2], *map(float, fields[3:]))
            except ValueError:
                fail(f"{path} line {number} holds a figure that is not a number")
    for level, table in cells.items():
        if not table:
            fail(f"{path} lists no cell of {level}")
    return cells


def classify(netlist, directions, blocks, delay_cell):
    _, instances, ports = read_netlist(netlist)
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                fail(f"{netlist}: {cell}/{pin} has no direction in the abstracts")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = index
                else:
                    sinks[net].append((index, pin))

    def outputs(index):
        cell, _, pins = instances[index]
        return [net for pin, nets in pins.items() if directions.get((cell, pin)) == "OUTPUT" for net in nets]

    def inputs(index):
        cell, _, pins = instances[index]
        return [net for pin, nets in pins.items() if directions.get((cell, pin)) == "INPUT" for net in nets]

    # The clock network: buffers, inverters and clock gates reached from the clock ports
    clock = set()
    front = [name for name, direction in ports.items() if direction == "input" and name.endswith("clk")]
    if not front:
        fail(f"{netlist} has no clock port")
    while front:
        following = []
        for net in front:
            for index, pin in sinks.get(net, []):
                cell = instances[index][0]
                if index in clock:
                    continue
                if (cell.startswith("ICG") and pin == "CLK") or BUFFER.match(cell):
                    clock.add(index)
                    following.extend(outputs(index))
        front = following

    def is_data_buffer(index):
        return index not in clock and BUFFER.match(instances[index][0]) and len(inputs(index)) == 1

    # Where a buffer's path ends: the pins past it through further buffers, and where it starts
    def ends(index):
        found = set()
        seen = {index}
        front = [index]
        while front:
            current = front.pop()
            for net in outputs(current):
                if net.split("[")[0] in ports and ports[net.split("[")[0]] == "output":
                    found.add("output port")
                for sink, pin in sinks.get(net, []):
                    if is_data_buffer(sink):
                        if sink not in seen:
                            seen.add(sink)
                            front.append(sink)
                        continue
                    cell = instances[sink][0]
                    if cell in blocks:
                        found.add("macro")
                    elif REGISTER.match(cell):
                        found.add("scan input" if pin == "SI" else "register")
                    else:
                        found.add("logic")
        return found

    def start(index):
        seen = set()
        current = index
        while current not in seen:
            seen.add(current)
            net = inputs(current)[0]
            source = drivers.get(net)
            if source is None:
                return "input port" if net.split("[")[0] in ports else "undriven"
            if not is_data_buffer(source):
                cell = instances[source][0]
                if cell in blocks:
                    return "macro"
                if REGISTER.match(cell):
                    return "register"
                if cell.startswith("TIE"):
                    return "tie"
                return "logic"
            current = source
        return "loop"

    classes = {}
    for index, (cell, name, _) in enumerate(instances):
        if cell in blocks or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if index in clock:
            kind = "clock gates" if cell.startswith("ICG") else "clock buffers"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif REGISTER.match(cell):
            kind = "registers"
        elif cell.startswith("TIE"):
            kind = "tie cells"
        elif PORT_BUFFER.match(name):
            kind = "port delay cells" if cell == delay_cell else "port buffers"
        elif HOLD.match(name) or REPAIR.match(name):
            family = "hold buffers" if HOLD.match(name) else "repair buffers"
            found = ends(index)
            origin = start(index)
            if found == {"scan input"}:
                kind = f"{family}: scan path"
            elif origin == "input port":
                kind = f"{family}: from input ports"
            elif found == {"output port"}:
                kind = f"{family}: to output ports"
            elif found <= {"macro"}:
                kind = f"{family}: to tiles and banks"
            elif origin == "macro":
                kind = f"{family}: from tiles and banks"
            else:
                kind = f"{family}: functional"
        elif REBUILT.match(name):
            kind = "rebuilt gates"
        else:
            kind = "functional logic"
        classes[name] = kind
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="per-cell power from scripts/power_cells.tcl")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--tile", required=True, help="routed netlist of the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of every cell and macro")
    parser.add_argument("--delay-cell", required=True, help="master of the port delay cells")
    parser.add_argument("--tiles", type=int, default=8, help="copies of the tile at the top")
    args = parser.parse_args()

    directions, blocks = read_abstracts(args.lef)
    power = read_power(args.power)
    grand = 0.0
    for level, netlist in (("resampler", args.top), ("resampler_tile", args.tile)):
        classes = classify(netlist, directions, blocks, args.delay_cell)
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, (master, area, internal, switching, leakage, total) in power[level].items():
            kind = classes.get(name)
            if kind is None:
                fail(f"{name} of {level} has power but is not in {netlist}")
            row = rows[kind]
            row[0] += 1
            for slot, value in enumerate((area, internal, switching, leakage, total), 1):
                row[slot] += value
        missing = set(classes) - set(power[level])
        if missing:
            fail(f"{len(missing)} cells of {netlist} have no power, such as {sorted(missing)[0]}")
        total = sum(row[5] for row in rows.values())
        copies = args.tiles if level == "resampler_tile" else 1
        grand += total * copies
        print(f"\n{level}: {sum(row[0] for row in rows.values())} cells, {total * 1e3:.3f} mW"
              + (f" a copy, {total * copies * 1e3:.3f} mW for {copies}" if copies > 1 else ""))
        print(f"{'class':40} {'cells':>7} {'area um2':>10} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
        for kind, row in sorted(rows.items(), key=lambda item: -item[1][5]):
            print(f"{kind:40} {row[0]:7d} {row[1]:10.1f} {row[2] * 1e3:9.3f} {row[3] * 1e3:9.3f} "
                  f"{row[4] * 1e3:8.4f} {row[5] * 1e3:9.3f} {100 * row[5] / total:5.1f}%")
            print(f"FIGURE {level}|{kind}|{row[0]}|{row[1]:.1f}|{row[5] * 1e3:.3f}")
    print(f"\nFIGURE standard_cells_mW {grand * 1e3:.3f} (top and {args.tiles} tiles)")


if __name__ == "__main__":
    main()
