#!/usr/bin/env python3
# Scan shift simulation of a stitched level

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\);\s*$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "length": int(fields[4]), "flops": []})
            else:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def read_ports(netlist, level):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {level} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
                if found:
                    ports.append((found.group(1), found.group(2) or "", found.group(3)))
    if not ports:
        raise SystemExit(f"no module {level} in {netlist}")
    return ports


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def write_setup(path, level, chains, ports, clocks):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "logic [CHAINS-1:0] scan_in_value;",
        "wire [CHAINS-1:0] scan_out_value;",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in_value"
        elif name == "scan_out":
            value = "scan_out_value"
        elif direction == "output":
            value = ""
        else:
            value = "'0"
        connections.append(f"  .{name}({value})")
    lines.append(f"{level} dut (\n" + ",\n".join(connections) + "\n);")
    lines.append("")
    lines.append("task automatic check_chain_flops();")
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  check_flop({chain['index']}, {position}, dut.{escaped(flop)}.QN);")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_models(work, netlist):
    # Rename the platform's RVT models for each threshold voltage that the netlist uses
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_([A-Z]+))\s", handle.read(), re.MULTILINE))
    flavors = sorted({flavor for _, flavor in used})
    files = []
    for flavor in flavors:
        for group in CELL_FILES:
            source = [name for name in os.listdir(platform) if name.startswith(f"asap7sc7p5t_{group}_RVT_TT")]
            if len(source) != 1:
                raise SystemExit(f"no single {group} model in {platform}")
            with open(os.path.join(platform, source[0])) as handle:
                text = handle.read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            path = os.path.join(work, f"cells_{group}_{flavor}.v")
            with open(path, "w") as handle:
                handle.write(text)
            files.append(path)

    # Take the clock gate model for every flavor
    with open(os.path.join(ROOT, "rtl", "sim", "ICGx2_ASAP7_75t_L.sv")) as handle:
        gate = handle.read()
    for flavor in flavors:
        path = os.path.join(work, f"clock_gate_{flavor}.sv")
        with open(path, "w") as handle:
            handle.write(gate.replace("ICGx2_ASAP7_75t_L", f"ICGx2_ASAP7_75t_{flavor}"))
        files.append(path)
    files.append(os.path.join(ROOT, "tests", "scan", "scan_flops.sv"))

    # Fail on a cell that no model covers
    defined = set()
    for path in files:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        defined.update(re.findall(r"^`\w+_FLOP\((\w+)\)", text, re.MULTILINE))
    missing = sorted(cell for cell, _ in used if cell not in defined)
    if missing:
        raise SystemExit(f"no model for {' '.join(missing)}")
    return files


def copy_netlist(source, target, fault, chains):
    # Drop the cells without logic, and break one link of chain 0 when asked
    broken = chains[0]["flops"][len(chains[0]["flops"]) // 2] if fault == "break" else None
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        inside = None
        for line in reader:
            if PHYSICAL_CELLS.match(line):
                dropped += 1
                continue
            if broken and re.match(rf"\s*\w+\s+{re.escape(escaped(broken))}\s*\(", line):
                inside = broken
            if inside and ".SI(" in line:
                line = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", line)
                print(f"scan shift: SI of {broken} tied low in the copy")
                inside = None
            writer.write(line)
    print(f"scan shift: {dropped} fill and tap cells left out of the netlist copy")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--work", required=True, help="build folder for the simulation")
    parser.add_argument("--clock", action="append", help="clock ports, all driven by the shift clock")
    parser.add_argument("--fault", choices=["swap", "break"], help="damage a copy of the inputs, to see the check fail")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    print(f"scan shift: {len(chains)} chains in {args.chains}")

    # Swap two neighbours in the middle of chain 0 when asked
    if args.fault == "swap":
        flops = chains[0]["flops"]
        middle = len(flops) // 2
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        print(f"scan shift: entries {middle} and {middle + 1} of chain 0 swapped in the list")

    ports = read_ports(args.netlist, args.level)
    clocks = args.clock or [name for direction, _, name in ports if direction == "input" and name.endswith("clk")]
    print(f"scan shift: clocks {' '.join(clocks)}")

    netlist = os.path.join(args.work, "netlist.v")
    copy_netlist(args.netlist, netlist, args.fault, chains)
    write_setup(os.path.join(args.work, "scan_setup.svh"), args.level, chains, ports, clocks)
    models = write_models(args.work, netlist)

    # Build and run in Verilator
    build = os.path.join(args.work, "obj_dir")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(args.jobs),
        "--top-module", "scan_shift_tb", "-Mdir", build, f"-I{args.work}",
        os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv"), netlist, *models,
    ]
    print("scan shift: building the simulation")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print("scan shift: the build failed")
        return 1

    print("scan shift: running")
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not summary:
        print("scan shift: the simulation did not finish")
        return 1
    return 0 if int(summary.group(2)) == 0 and int(summary.group(1)) == len(chains) else 1


if __name__ == "__main__":
    sys.exit(main())
