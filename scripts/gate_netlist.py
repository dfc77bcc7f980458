# Reading of a flat gate-level netlist, shared by the project's structural checks

import re

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", re.M)
# Output pins of the kit's cells: gates, flops, clock gates, adders and tie cells
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def read_module(path, module):
    """Cells, loads and drivers of one module, its assigns as (target, source) and its output ports."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(str(error))
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise NetlistError(f"no module {module} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    cells = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        connections = dict(PIN.findall(pins))
        if not connections:
            continue
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise NetlistError(f"no cells read from {path}")
    assigns = ASSIGN.findall(body)
    outputs = set()
    for declared in OUTPUT_DECLARATION.findall(body):
        outputs.update(name.strip() for name in declared.split(","))
    return cells, loads, drivers, assigns, outputs
