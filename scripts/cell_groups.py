#!/usr/bin/env python3
# Cells of a level by module group

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def read_abstracts(paths):
    # Take the direction of every pin of every cell and macro, and the names of the macros
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";").upper()
                elif len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK" and macro and not pin:
                    blocks.add(macro)
    return directions, blocks


def read_netlist(path):
    # Split the flat netlist into instances: cell, name and the nets on each pin
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if not modules:
        raise SystemExit(f"cell groups: FAIL no module in {path}")
    instances = []
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)
        if not head or head[0] in ("module", "endmodule", "wire", "assign"):
            if head and head[0] == "assign":
                raise SystemExit(f"cell groups: FAIL {path} has an assign statement, which this count does not follow")
            continue
        if head[0] in ("input", "output", "inout"):
            for name in re.findall(r"[A-Za-z_]\w*", statement.split("]")[-1] if "]" in statement else head[1]):
                ports[name] = head[0]
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise SystemExit(f"cell groups: FAIL unread statement in {path}: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [token for token in TOKEN.findall(expression) if "'" not in token]
        instances.append((cell, name.lstrip("\\"), pins))
    return modules[0], instances, ports


def group_of(name):
    # Take the first level of the hierarchy, without its index
    first = name.split(".", 1)[0]
    first = re.split(r"[\[$]", first, 1)[0]
    return first or name


def count(path, directions, blocks):
    design, instances, ports = read_netlist(path)
    kinds = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    missing = set()
    for index, (cell, name, pins) in enumerate(instances):
        if PHYSICAL.match(cell):
            kinds[index] = "physical"
            continue
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                missing.add((cell, pin))
                continue
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = index
                else:
                    sinks[net].append((index, pin))
        if cell in blocks:
            kinds[index] = "macro"
        elif REGISTER.match(cell):
            kinds[index] = "register"
        elif CLOCK_GATE.match(cell):
            kinds[index] = "clock gate"
        else:
            kinds[index] = "logic"
    if missing:
        listed = ", ".join(f"{cell}/{pin}" for cell, pin in sorted(missing)[:5])
        raise SystemExit(f"cell groups: FAIL {len(missing)} pins of {path} have no direction in the abstracts, such as {listed}")

    # Follow the clocks from their ports through buffers, inverters and clock gates
    clock_ports = [name for name, direction in ports.items() if direction == "input" and name.endswith("clk")]
    if not clock_ports:
        raise SystemExit(f"cell groups: FAIL no clock port in {path}")
    clock_cells = set()
    front = list(clock_ports)
    while front:
        following = []
        for net in front:
            for index, pin in sinks.get(net, []):
                cell = instances[index][0]
                kind = kinds[index]
                if kind in ("register", "macro") or index in clock_cells:
                    continue
                if (kind == "clock gate" and pin == "CLK") or (kind == "logic" and BUFFER.match(cell)):
                    clock_cells.add(index)
                    following.extend(net for pin_name, nets in instances[index][2].items()
                                     if directions.get((cell, pin_name)) == "OUTPUT" for net in nets)
        front = following

    # Name each register and macro by its hierarchy, and each clock gate by the registers behind it
    group = {}
    for index, kind in kinds.items():
        if kind in ("register", "macro"):
            group[index] = group_of(instances[index][1])
    for index in clock_cells:
        if kinds[index] != "clock gate":
            continue
        reached = collections.Counter()
        front = [net for pin, nets in instances[index][2].items() if pin == "GCLK" for net in nets]
        seen = set()
        while front:
            net = front.pop()
            for sink, pin in sinks.get(net, []):
                if sink in clock_cells and sink not in seen:
                    seen.add(sink)
                    front.extend(net for pin_name, nets in instances[sink][2].items()
                                 if directions.get((instances[sink][0], pin_name)) == "OUTPUT" for net in nets)
                elif kinds[sink] == "register":
                    reached[group[sink]] += 1
        group[index] = reached.most_common(1)[0][0] if reached else group_of(instances[index][1])

    # Give each logic cell the group of the nearest register or clock gate that its output reaches
    # Macros are left out, so that the buffers and inverters in front of the tiles and banks count
    # with the registers that drive them.
    front = sorted(index for index in group if kinds[index] != "macro")
    while front:
        following = []
        for index in front:
            cell, _, pins = instances[index]
            for pin, nets in pins.items():
                if directions.get((cell, pin)) == "OUTPUT":
                    continue
                for net in nets:
                    source = drivers.get(net)
                    if source is None or source in group or source in clock_cells or kinds[source] != "logic":
                        continue
                    group[source] = group[index]
                    following.append(source)
        front = following

    # Give what is left, such as buffers in front of the tiles, the banks and the output ports, the group of its driver
    # Tie cells drive constants only, so they count with the instance that their name gives.
    for index, kind in kinds.items():
        if kind == "logic" and index not in group and re.match(r"^TIE", instances[index][0]):
            named = group_of(instances[index][1])
            group[index] = "tie cells" if named.startswith("_") else named
    changed = True
    while changed:
        changed = False
        for index, kind in kinds.items():
            if kind != "logic" or index in group or index in clock_cells:
                continue
            for pin, nets in instances[index][2].items():
                if directions.get((instances[index][0], pin)) == "OUTPUT":
                    continue
                for net in nets:
                    source = drivers.get(net)
                    if source is None and net.split("[")[0] in ports:
                        group[index] = "ports"
                    elif source is not None and kinds[source] == "macro":
                        group[index] = f"after {instances[source][0]}"
                    elif source is not None and source in group:
                        group[index] = group[source]
                    else:
                        continue
                    changed = True
                    break
                if index in group:
                    break

    # Count the cells of each group and class
    table = collections.Counter()
    totals = collections.Counter()
    unreached = []
    for index, kind in kinds.items():
        cell, name, _ = instances[index]
        if kind == "physical":
            totals["physical"] += 1
            continue
        if kind == "macro":
            totals[f"macro {cell}"] += 1
            continue
        totals["cells"] += 1
        if index in clock_cells and kind != "clock gate":
            table[("clock tree", "buffers")] += 1
            continue
        label = group.get(index, "unreached")
        if label == "unreached":
            unreached.append(f"{cell} {name}")
        if kind == "register":
            table[(label, "registers")] += 1
        elif kind == "clock gate":
            table[(label, "clock gates")] += 1
        elif name.startswith("hold"):
            table[(label, "hold buffers")] += 1
        else:
            table[(label, "logic")] += 1
    return design, table, totals, unreached


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of flat netlists by module group.")
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=FILE",
                        help="a netlist and the column label to print it under; give one for each stage")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of every cell and macro in the netlists")
    args = parser.parse_args()

    directions, blocks = read_abstracts(args.lef)
    if not directions:
        raise SystemExit("cell groups: FAIL no pin directions in the abstracts")
    columns = []
    failures = 0
    for item in args.netlist:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"cell groups: FAIL give --netlist as LABEL=FILE, not {item}")
        print(f"cell groups: reading {path}")
        design, table, totals, unreached = count(path, directions, blocks)
        columns.append((label, design, table, totals))
        for name in unreached[:5]:
            print(f"  reaches no register, macro or port: {name}")
        failures += len(unreached)

    # Print one row for each group and class, and the totals
    rows = sorted({key for _, _, table, _ in columns for key in table}, key=lambda key: (key[0] == "clock tree", key))
    print()
    print(f"{'group':22} {'class':13}" + "".join(f" {label:>10}" for label, _, _, _ in columns))
    for key in rows:
        print(f"{key[0]:22} {key[1]:13}" + "".join(f" {table[key]:10d}" for _, _, table, _ in columns))
    print()
    groups = sorted({key[0] for key in rows}, key=lambda name: (name == "clock tree", name))
    for name in groups:
        print(f"{name:22} {'all':13}" + "".join(f" {sum(value for key, value in table.items() if key[0] == name):10d}"
                                                 for _, _, table, _ in columns))
    print()
    for label, design, table, totals in columns:
        rest = ", ".join(f"{value} {key}" for key, value in sorted(totals.items()) if key != "cells")
        print(f"FIGURE {design}_{label}_cells {totals['cells']}" + (f"  ({rest})" if rest else ""))
    if failures:
        print(f"cell groups: FAIL {failures} cells reach no register, macro or port")
        sys.exit(1)


if __name__ == "__main__":
    main()
