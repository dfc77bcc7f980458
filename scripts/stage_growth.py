#!/usr/bin/env python3
"""Cell growth of a level from stage to stage, from the cell lists of scripts/stage_cells.tcl."""

import argparse
import collections
import re
import sys

MACROS = {"resampler_tile", "fakeregfile_32x46"}

# Kinds of new cells, by instance name or master, first match wins
KINDS = [
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("fill", lambda name, master: master.startswith("FILLER") or master.startswith("DECAP")),
    ("hold buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("clock buffers", lambda name, master: name.startswith("clkbuf_")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$|port_buffer_|scan_(in|out)_buffer_", name)),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|max_length|load_slew|max_cap|fanout|split|wire)\d*", name)),
    ("rebuilt logic", lambda name, master: re.match(r"(remap|clone)\d+", name)),
]


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "other"


def read_cells(path):
    cells = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"stage growth: FAIL ({error})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"stage growth: FAIL ({path} line {number} is not name, master, area)")
            cells[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))
    if not cells:
        sys.exit(f"stage growth: FAIL ({path} lists no cells)")
    return cells


def read_netlist(path, areas):
    """Instances of a synthesized netlist, with the areas that the cell lists give their masters."""
    cells = {}
    pattern = re.compile(r"^\s+(\S+_ASAP7_75t_\w+|resampler_tile|fakeregfile_32x46)\s+(\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                master, name = match.groups()
                if master not in areas:
                    sys.exit(f"stage growth: FAIL (no area for {master} of {name})")
                cells[name.replace("\\", "")] = (master, areas[master])
    if not cells:
        sys.exit(f"stage growth: FAIL ({path} holds no cells)")
    return cells


def counted(cells):
    """Cells as the flow's reports count them: no macros, taps or fill."""
    return {name: cell for name, cell in cells.items()
            if cell[0] not in MACROS and kind_of(name, cell[0]) not in ("taps", "fill")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist, the first row")
    parser.add_argument("stages", nargs="+", help="NAME=CELL_LIST, in flow order")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        if "=" not in item:
            sys.exit(f"stage growth: FAIL ({item} is not NAME=CELL_LIST)")
        name, path = item.split("=", 1)
        print(f"stage growth: reading {path}", file=sys.stderr)
        stages.append((name, read_cells(path)))
    if args.netlist:
        areas = {master: area for _, cells in stages for master, area in cells.values()}
        print(f"stage growth: reading {args.netlist}", file=sys.stderr)
        stages.insert(0, ("synthesis", read_netlist(args.netlist, areas)))

    kinds = [kind for kind, _ in KINDS if kind != "fill"] + ["other"]
    print("| stage | cells | area (um2) | added | removed | resized | " + " | ".join(f"+{kind}" for kind in kinds) + " | -hold buffers | -repair buffers |")
    previous = None
    for name, cells in stages:
        logic = counted(cells)
        area = sum(area for _, area in logic.values())
        taps = sum(1 for cell_name, cell in cells.items() if kind_of(cell_name, cell[0]) == "taps")
        if previous is None:
            print(f"| {name} | {len(logic)} | {area:.1f} | | | | " + " | ".join("" for _ in kinds) + " | | |")
        else:
            added = collections.Counter(kind_of(cell_name, cell[0]) for cell_name, cell in cells.items()
                                        if cell_name not in previous and cell[0] not in MACROS)
            removed = collections.Counter(kind_of(cell_name, cell[0]) for cell_name, cell in previous.items()
                                          if cell_name not in cells and cell[0] not in MACROS)
            resized = sum(1 for cell_name, cell in cells.items()
                          if cell_name in previous and previous[cell_name][0] != cell[0])
            print(f"| {name} | {len(logic)} | {area:.1f} | {sum(v for k, v in added.items() if k not in ('taps', 'fill'))} | "
                  f"{sum(v for k, v in removed.items() if k not in ('taps', 'fill'))} | {resized} | "
                  + " | ".join(str(added[kind]) for kind in kinds)
                  + f" | {removed['hold buffers']} | {removed['repair buffers']} |")
        print(f"stage growth: {name}: {len(logic)} cells, {area:.1f} um2, {taps} taps, "
              f"{sum(1 for c in cells.values() if c[0].startswith('FILLER'))} fill", file=sys.stderr)
        previous = cells


if __name__ == "__main__":
    main()
