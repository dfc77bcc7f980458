#!/usr/bin/env python3
"""Net activity to cell pins"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True)
parser.add_argument("--scope", required=True, help="path of the design in the activity file, with / between levels")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--netlists", nargs="*", default=[], help="netlists of the hierarchical cells")
parser.add_argument("--design", default="resampler")
parser.add_argument("--out", required=True)
parser.add_argument("--summary", help="file for the duration, the counts and the activity of the clock and valid ports")
parser.add_argument("--min-share", type=float, default=0.99, help="least share of pins to find in the activity file")
args = parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[bB]([01]+)", text)
    if match is None:
        return None
    bits = match.group(2).rjust(int(match.group(1) or len(match.group(2))), "0")
    return [f"1'b{bit}" for bit in bits]


def expand(pin, text):
    # Split a concatenation on a bus pin into one net a bit, most significant first
    text = text.strip()
    if not text.startswith("{"):
        return [(pin, net_name(text))]
    nets = []
    for element in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1]):
        nets.extend(constant_bits(element.strip()) or [net_name(element)])
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# Read the netlists
identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
statement = re.compile(r"^\s*" + identifier + r"\s+" + identifier + r"\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^(){}]*?)\s*\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "endmodule"}
modules = {}
ports = {}


def ports_of(text):
    names = []
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M):
        name = net_name(name)
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            names.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.append(name)
    return names


for path in [args.top] + args.netlists:
    with open(path) as handle:
        text = handle.read()
    for body in re.finditer(r"^module\s+" + identifier + r"(.*?)^endmodule", text, re.M | re.S):
        cells = []
        for match in statement.finditer(body.group(2)):
            kind, instance, pins = match.groups()
            if kind in keywords:
                continue
            bits = []
            for pin, net in connection.findall(pins):
                bits.extend(expand(pin, net))
            cells.append((kind, net_name(instance), bits))
        modules[unescape(body.group(1))] = cells
        ports[unescape(body.group(1))] = ports_of(body.group(2))
if args.design not in modules:
    sys.exit(f"PIN ACTIVITY FAIL {args.design} is not in {args.top}")
print(f"netlists: {', '.join(f'{name} ({len(cells)} cells)' for name, cells in modules.items())}")

# Read the activity file into one net table per instance path
token = re.compile(r"\(|\)|[^\s()]+")
with open(args.saif) as handle:
    tokens = token.findall(handle.read())
tables = {}
path = []
stack = []
duration = None
timescale = "1 ps"
position = 0
while position < len(tokens):
    item = tokens[position]
    if item == "(":
        keyword = tokens[position + 1]
        stack.append(keyword)
        if keyword == "INSTANCE":
            path.append(unescape(tokens[position + 2]))
            position += 3
            continue
        if keyword == "DURATION":
            duration = tokens[position + 2]
        elif keyword == "TIMESCALE":
            timescale = " ".join(tokens[position + 2:position + 4])
        elif len(stack) >= 2 and stack[-2] == "NET":
            # Read one net: (name (T0 a) (T1 b) (TX c) (TC d) ...)
            values = {}
            cursor = position + 2
            while tokens[cursor] == "(":
                values[tokens[cursor + 1]] = tokens[cursor + 2]
                cursor += 4
            tables.setdefault(tuple(path), {})[unescape(keyword)] = values
            stack.pop()
            position = cursor + 1
            continue
        position += 2
        continue
    if item == ")":
        closed = stack.pop()
        if closed == "INSTANCE":
            path.pop()
    position += 1
if duration is None:
    sys.exit(f"PIN ACTIVITY FAIL {args.saif} gives no duration")

# Give every leaf pin its net's activity
# The simulator writes activity by net and the power analysis reads it by cell
# pin, so each pin of the top and of each tile instance takes its net's entry.
scope = tuple(args.scope.split("/"))
found = 0
missing = 0
missing_by_level = {}
lines = []


def constant(net):
    match = re.fullmatch(r"\d*'[bB]([01])", net)
    if match is None:
        return None
    if match.group(1) == "1":
        return {"T0": "0", "T1": duration, "TX": "0", "TC": "0"}
    return {"T0": duration, "T1": "0", "TX": "0", "TC": "0"}


def pin_entry(indent, pin, net, table):
    global found, missing
    values = table.get(net) or constant(net)
    if values is None:
        missing += 1
        return None
    found += 1
    fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
    return f"{indent}({escape(pin)} {fields})"


def write_ports(module, path):
    table = tables.get(path, {})
    entries = [pin_entry("   ", name, name, table) for name in ports[module]]
    if None in entries:
        missing_by_level[module + " ports"] = entries.count(None)
    lines.append("  (NET")
    lines.extend(entry for entry in entries if entry)
    lines.append("  )")


def write_level(module, path, label, depth):
    table = tables.get(path, {})
    indent = "  " * depth
    for kind, instance, pins in modules[module]:
        if kind in modules:
            lines.append(f"{indent}(INSTANCE {escape(instance)}")
            write_level(kind, path + (instance,), instance, depth + 1)
            lines.append(f"{indent})")
            continue
        entries = []
        for pin, net in pins:
            if net == "":
                continue
            entry = pin_entry(indent + "  ", pin, net, table)
            if entry is None:
                missing_by_level[label] = missing_by_level.get(label, 0) + 1
            else:
                entries.append(entry)
        if entries:
            lines.append(f"{indent}(INSTANCE {escape(instance)}")
            lines.append(f"{indent} (NET")
            lines.extend(entries)
            lines.append(f"{indent} )")
            lines.append(f"{indent})")


if scope not in tables:
    sys.exit(f"PIN ACTIVITY FAIL {args.saif} has no nets under {args.scope}")
write_ports(args.design, scope)
write_level(args.design, scope, args.design, 1)

with open(args.out, "w") as handle:
    handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
    handle.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
    handle.write(f"(INSTANCE {escape(args.design)}\n")
    handle.write("\n".join(lines))
    handle.write("\n)\n)\n")

share = found / max(found + missing, 1)

# Note what identifies the run: the input valid, and the clock of each hierarchical cell
if args.summary:
    top_nets = tables[scope]
    summary = {
        "duration": int(duration),
        "pins_found": found,
        "pins_missing": missing,
        "adc_valid_high": int(top_nets.get("adc_valid", {}).get("T1", -1)),
        "core_clk_toggles": int(top_nets.get("core_clk", {}).get("TC", -1)),
        "ahb_hclk_toggles": int(top_nets.get("ahb_hclk", {}).get("TC", -1)),
        "clock_toggles": {},
    }
    for kind, instance, pins in modules[args.design]:
        if kind in modules:
            nets = tables.get(scope + (instance,), {})
            summary["clock_toggles"][instance] = int(nets.get("clk", {}).get("TC", -1))
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
print(f"pins with activity: {found}, without: {missing} ({100 * share:.2f}% found)")
for label, count in sorted(missing_by_level.items()):
    print(f"  {label}: {count} pins on nets that the activity file lacks")
if share < args.min_share:
    sys.exit(f"PIN ACTIVITY FAIL only {100 * share:.2f}% of the pins found their net in {args.saif}")
