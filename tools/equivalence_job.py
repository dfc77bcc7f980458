#!/usr/bin/env python3
"""Equivalence job of one level"""

import argparse
import json
import pathlib
import re
import shutil
import sys


def copy_netlist(source, target, removed_ports):
    text = source.read_text()

    # Take the removed outputs off the port list and keep them as wires
    header_end = text.index(");")
    header = text[:header_end]
    for port in removed_ports:
        header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", header, count=1)
        if count != 1:
            sys.exit(f"equivalence: port {port} is not in the header of {source}")
    body = text[header_end:]
    for port in removed_ports:
        pattern = r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r";"
        body, count = re.subn(pattern, lambda match: match.group(1) + "wire" + (match.group(2) or "") + " " + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: output {port} is not declared in {source}")

    # Drop instances without connections (fill and tap cells), which no library describes
    empty = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\);\s*\n", re.M)
    dropped = len(empty.findall(body))
    body = empty.sub("", body)

    target.write_text(header + body)
    print(f"equivalence: copied {source} without {' '.join(removed_ports) or 'no port'}, {dropped} empty instances dropped")


def tie_box_inputs(path, ties):
    text = path.read_text()
    for tie in ties:
        cell, pin, width = tie.split(":")
        instance = re.compile(r"^(\s*)" + re.escape(cell) + r"\s+\S+\s*\(.*?\);", re.M | re.S)
        connection = re.compile(r"\." + re.escape(pin) + r"\((?:[^()]|\([^()]*\))*\)")
        count = 0

        def tie_pin(match):
            nonlocal count
            block, found = connection.subn(f".{pin}({width}'b0)", match.group(0))
            count += found
            return block

        text = instance.sub(tie_pin, text)
        if count == 0:
            sys.exit(f"equivalence: no {cell} instance with pin {pin} in {path}")
        print(f"equivalence: tied {pin} of {count} {cell} instances low in {path.name}")
    path.write_text(text)


def fold_gate_copies(text, gate_prefix):
    block = re.compile(r"^\s*" + re.escape(gate_prefix) + r"\S*\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    gates = {}
    for match in block.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        gates[match.group(1).lstrip("\\")] = (match.group(0), pins.get("GCLK"))

    # A copy bears the name of its original and one more word
    copies = sorted((name, name.rsplit("_", 1)[0]) for name in gates if name.rsplit("_", 1)[0] in gates)

    for name, original in copies:
        text_block, gated = gates[name]
        target = gates[original][1]
        if not gated or not target:
            sys.exit(f"equivalence: clock gate {name} or {original} drives no net")

        # Move the copy's readers onto the original's net, and drop the copy and its net
        text = text.replace(text_block, "", 1)
        text = re.sub(r"^\s*wire\s+" + re.escape(gated) + r"\s*;[ \t]*\n", "", text, count=1, flags=re.M)
        spelled = f"({target} )" if target.startswith("\\") else f"({target})"
        text, moved = re.subn(r"\(\s*" + re.escape(gated) + r"\s*\)", lambda match: spelled, text)
        if re.search(r"(?<![\w$.\\])" + re.escape(gated) + r"(?=[\s,;)}])", text):
            sys.exit(f"equivalence: net {gated} of clock gate copy {name} is read other than by a whole pin")
        print(f"equivalence: folded clock gate copy {name} into {original}, {moved} pins moved")
    return text, len(copies)


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments, work, libraries, designs, claim):
    lines = ["input_paths:"] + [f"  - {quoted_list(files)}" for files in designs] + [
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted_list(libraries)}",
    ] + claim + [
        f"clock: {quoted_list(arguments.clock)}",
    ]

    # Leave pulses and crossings to the clock-domain check, since the guard takes one clock only
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")

    # Hold every reset for long enough to clear its synchronizer and the registered copies behind it
    if arguments.reset:
        pairs = ", ".join(arguments.reset)
        lines.append(f"reset: {{{pairs.replace('=', ': ')}}}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")

    if arguments.constant:
        pairs = ", ".join(arguments.constant)
        lines.append(f"constants: {{{pairs.replace('=', ': ')}}}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equivalence: wrote {work / 'job.yaml'}")


def copy_libraries(arguments, inputs):
    libraries = list(arguments.lib)
    for library in arguments.macro_lib:
        path = pathlib.Path(library)
        if not path.is_file():
            sys.exit(f"equivalence: macro library {path} is missing")
        shutil.copy(path, inputs / path.name)
        libraries.append(f"inputs/{path.name}")
    return libraries


def prepare(arguments):
    work = pathlib.Path(arguments.work)
    inputs = work / "inputs"
    netlist = pathlib.Path(arguments.netlist)
    if not netlist.is_file():
        sys.exit(f"equivalence: netlist {netlist} is missing")

    # Copy the inputs one folder below the real working folder
    copy_netlist(netlist, inputs / "netlist.v", arguments.remove_port)
    libraries = copy_libraries(arguments, inputs)

    # Copy the synthesis stages as search hints, where synthesis left them
    claim = ["mode: replace", "golden_x: free", "coarse_cells: true"]
    if arguments.hints and pathlib.Path(arguments.hints).is_dir():
        shutil.copytree(arguments.hints, inputs / "stages")
        claim.append("hints: ['inputs/stages']")
    else:
        print(f"equivalence: no synthesis stages at {arguments.hints}, the search runs without hints")

    # Tie the scan inputs of hardened blocks low in both designs, since only the scan netlist chains them
    if arguments.tie_box_input:
        tie_box_inputs(inputs / "reference.v", arguments.tie_box_input)
        tie_box_inputs(inputs / "netlist.v", arguments.tie_box_input)

    # Prove the netlist in two steps where the layout copied clock gates
    # The register search pairs no register behind a copy of a clock gate with the reference. So the
    # reference is proven against the netlist with each copy folded into its original, and that
    # netlist against the whole one register by register, where copies may stand for their original.
    if arguments.gate_copies:
        steps = pathlib.Path(arguments.gate_copies)
        (steps / "inputs").mkdir(parents=True)
        shutil.copy(inputs / "netlist.v", steps / "inputs" / "netlist.v")
        folded, count = fold_gate_copies((inputs / "netlist.v").read_text(), arguments.gate_cell)
        (inputs / "netlist.v").write_text(folded)
        (steps / "inputs" / "folded.v").write_text(folded)
        print(f"equivalence: {count} clock gate copies folded into their originals")
        write_job(arguments, steps, copy_libraries(arguments, steps / "inputs"),
                  [["inputs/folded.v"], ["inputs/netlist.v"]], ["mode: strict", "registers: paired", "cloned_gates: allow"])

    boxes = "inputs/reference.v.boxes"
    write_job(arguments, work, libraries, [["inputs/reference.v", boxes], ["inputs/netlist.v", boxes]], claim)


def verdict(arguments):
    report = pathlib.Path(arguments.work) / "report.json"
    if not report.is_file():
        print(f"equivalence: FAIL, no report at {report}")
        return 1
    result = json.loads(report.read_text())
    print(f"equivalence: {result.get('verdict')} (exit {result.get('exit_code')}): {result.get('claim') or result.get('why')}")
    comparison = result.get("comparison", {})
    counted = result.get("counted", {})
    print(f"equivalence: {counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} box pins compared, "
          f"{comparison.get('differences_found')} differences, {result.get('resources', {}).get('wall_s', 0):.0f} s")
    if arguments.status != 0 or result.get("verdict") != "EQUIVALENT" or result.get("exit_code") != 0:
        print(f"equivalence: FAIL, the checker exited {arguments.status}")
        return 1
    print("equivalence: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("prepare")
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--work", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--macro-lib", nargs="*", default=[])
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--remove-port", nargs="*", default=[])
    job.add_argument("--tie-box-input", nargs="*", default=[], help="CELL:PIN:WIDTH")
    job.add_argument("--reset", nargs="*", default=[])
    job.add_argument("--reset-cycles", type=int, default=8)
    job.add_argument("--hints")
    job.add_argument("--gate-copies", help="working folder of the step from folded clock gate copies to the netlist")
    job.add_argument("--gate-cell", default="ICG", help="start of the clock gate cell names")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=1800)

    result = commands.add_parser("verdict")
    result.add_argument("--work", required=True)
    result.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
