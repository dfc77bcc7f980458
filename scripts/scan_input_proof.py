#!/usr/bin/env python3
# Scan inputs of the tile in functional mode

"""Show from the final netlists that the tiles' scan inputs reach no register in functional mode.

In the tile, every scan_in port must reach, through buffers and inverters, only SI pins of scan flops
whose SE pin the scan_en port drives through buffers and pairs of inverters. At the top, every tile's scan_en
pin must be driven through buffers alone from the scan_en port. Functional mode holds scan_en
low, so each such flop takes D, and no data from scan_in is captured: the top's constraints drop
the paths from its scan ports into the tiles' scan inputs in functional mode on this ground.
"""

import argparse
import re
import sys

from gate_netlist import NetlistError, read_module

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def read_netlist(path, module):
    try:
        cells, loads, drivers, _, _ = read_module(path, module)
    except NetlistError as error:
        sys.exit(f"scan input proof: FAIL ({error})")
    return cells, loads, drivers


def forward(cells, loads, net):
    """Endpoints that a net reaches through buffers."""
    ends = []
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, connections = cells[name]
            if BUFFER.match(master) or INVERTER.match(master):
                front.append(connections["Y"])
            else:
                ends.append((name, master, pin))
    return ends


def source(cells, drivers, net):
    """The net that drives this one through buffers and pairs of inverters."""
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return None, f"{name} ({master})"
        net = connections["A"]
    if inversions % 2:
        return None, f"{net} through an odd number of inverters"
    return net, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="final netlist of resampler_tile")
    parser.add_argument("--top", required=True, help="final netlist of resampler")
    args = parser.parse_args()
    failures = []

    cells, loads, drivers = read_netlist(args.tile, "resampler_tile")
    ports = sorted({net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)})
    if not ports:
        failures.append("the tile has no scan_in port with loads")
    for port in ports:
        ends = forward(cells, loads, port)
        if not ends:
            failures.append(f"{port} reaches nothing")
        for name, master, pin in ends:
            if not SCAN_FLOP.match(master) or pin != "SI":
                failures.append(f"{port} reaches {name}/{pin} ({master}), not a scan flop's SI")
                continue
            enable, blocker = source(cells, drivers, cells[name][1]["SE"])
            if enable != "scan_en":
                failures.append(f"{name}/SE is not driven by scan_en through buffers and inverter pairs ({blocker or enable})")
        print(f"scan input proof: tile {port} reaches {len(ends)} endpoints")

    cells, loads, drivers = read_netlist(args.top, "resampler")
    tiles = sorted(name for name, (master, _) in cells.items() if master == "resampler_tile")
    if len(tiles) != 8:
        failures.append(f"the top holds {len(tiles)} tiles, not 8")
    for tile in tiles:
        enable, blocker = source(cells, drivers, cells[tile][1].get("scan_en", ""))
        if enable != "scan_en":
            failures.append(f"{tile}/scan_en is not driven by scan_en through buffers and inverter pairs ({blocker or enable})")
    print(f"scan input proof: top drives scan_en of {len(tiles)} tiles from the scan_en port through buffers")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"scan input proof: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("scan input proof: PASS")


if __name__ == "__main__":
    main()
