#!/usr/bin/env python3
# Registers that sample the fabric reset pin

"""Show from a netlist of the top which registers have the ahb_hresetn pin in their next-state logic.

ahb_hresetn may fall at any time. Every register whose next state the pin reaches through logic
alone resolves a fall near an ahb_hclk edge on its own side of that edge. Only registers whose
disagreement cannot corrupt a transfer between the clock domains may do so: the register of the pin
that resets the crossings, and the AHB data phase, which must follow the pin so that the first
transfer after the release is taken. The check traces the pin forward through combinational cells
to every register, macro and output port that it reaches, counting a clock gate's enable as the
next-state logic of every register that the gate clocks, and fails on any register or macro that
the allowed patterns do not name, or when the pin reaches none of the allowed registers (a netlist
in which the names were lost).
"""

import argparse
import fnmatch
import re
import sys

from gate_netlist import OUTPUTS, NetlistError, read_module

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
COMBINATIONAL = re.compile(r"^\w+_ASAP7_75t_\w+$")
DEFAULT_ALLOWED = [
    "u_control.fabric_running",
    "u_control.u_ahb_registers.read_index*",
    "u_control.u_ahb_registers.write_control_phase",
    "u_control.u_ahb_registers.write_step_phase",
]


def register_name(instance):
    """The RTL name of a register from its cell instance, without the bit or the mapping suffix."""
    name = instance.lstrip("\\")
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def walk(netlist, start):
    """Each net that a net reaches through combinational cells, and the other cells' pins on them."""
    cells, loads, forward = netlist
    front = [start]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        yield net, None, None
        front.extend(forward.get(net, []))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if COMBINATIONAL.match(master) and not SEQUENTIAL.match(master):
                front.extend(out_net for out, out_net in connections.items() if out in OUTPUTS)
            else:
                yield net, name, pin


def endpoints(netlist, outputs, start):
    """Registers, macros and output ports that a net reaches, by RTL name, with one path each."""
    cells = netlist[0]
    reached = {}
    for net, name, pin in walk(netlist, start):
        if name is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if net in outputs or base in outputs:
                reached.setdefault(f"port {base}", {})[net] = net
            continue
        master, connections = cells[name]
        if CLOCK_GATE.match(master) and pin != "CLK":
            # A gate's enable decides the next state of every register that it clocks
            gated = [register for _, register, _ in walk(netlist, connections.get("GCLK")) if register]
            if not gated:
                raise NetlistError(f"the clock gate {name} clocks no register")
            for register in gated:
                reached.setdefault(register_name(register), {})[register] = f"{register} by {name}/{pin}"
        elif SEQUENTIAL.match(master):
            reached.setdefault(register_name(name), {}).setdefault(name, f"{name}/{pin}")
        else:
            reached.setdefault(f"macro {name.lstrip(chr(92))}", {}).setdefault(name, f"{master}/{pin}")
    return reached


def main():
    parser = argparse.ArgumentParser(description="List the registers that sample ahb_hresetn, and fail on any not allowed.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the top")
    parser.add_argument("--module", default="resampler")
    parser.add_argument("--pin", default="ahb_hresetn")
    parser.add_argument("--allow", action="append", help="register name pattern that may sample the pin (default: the register of the pin and the AHB data phase)")
    args = parser.parse_args()
    allowed = args.allow or DEFAULT_ALLOWED

    try:
        cells, loads, _, assigns, outputs = read_module(args.netlist, args.module)
        forward = {}
        for target, source in assigns:
            forward.setdefault(source, []).append(target)
        if args.pin not in loads and args.pin not in forward:
            raise NetlistError(f"{args.pin} drives nothing in {args.netlist}")
        reached = endpoints((cells, loads, forward), outputs, args.pin)
    except NetlistError as error:
        print(f"reset pin check: FAIL ({error})")
        return 1

    failed = 0
    matched = set()
    for name in sorted(reached):
        paths = [reached[name][key] for key in sorted(reached[name])]
        if name.startswith("port "):
            print(f"note  {args.pin} reaches {name} through logic alone")
            continue
        patterns = [pattern for pattern in allowed if fnmatch.fnmatchcase(name, pattern)]
        if patterns and not name.startswith("macro "):
            matched.update(patterns)
            print(f"pass  {name}: {len(paths)} flops, allowed")
        else:
            print(f"fail  {name}: {len(paths)} flops sample {args.pin} ({paths[0]})")
            failed += 1
    if allowed[0] not in matched:
        print(f"fail  the pin reaches no register named {allowed[0]}")
        failed += 1
    print(f"reset pin check: {len(reached)} endpoints, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
